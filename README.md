# KEARNEY-SDM

KEARNEY-SDM is the soft demapper of one digital subcarrier of a 1.6T coherent
receiver. It takes 16 dual-polarization, probabilistically shaped 64QAM symbols
a cycle from carrier recovery and gives the FEC six 5-bit LLRs for each, using
noise and residual-phase estimates over 32 pilot intervals and soft
quarter-turn slip recovery from the pilots that bound each interval. It is built
in ASAP7 as two levels: `sdm_partition`, hardened once and placed four times,
and the top `kearney_sdm`, in two revisions: the base revision at 1.078 GHz
(927.5 ps) and the ECO revision at 1.125 GHz (888.9 ps), reached by one
timing ECO round a level on the base revision's routed databases. The
specification is `doc/plan.rst`, the port and register view
`doc/interface.rst`, the notes for chip integration `doc/integration.rst`.

<img src="runs/top_routed.png" alt="Routed kearney_sdm" height="240">

The picture is the routed top of the base revision (run T20, built again
unchanged in S22, S25 and S26), its cells before fill: the four partitions
in a row, and above them the band with each polarization's broadcast unit
(blue), estimator (green), demap unit (teal) and record SRAM (dark grey)
over its own two partitions; the pilot unit (pink) and AXI registers
(orange) in the west column, clock, hold and repair buffers in red. The
partition's picture is `runs/partition_routed.png`.

## Release 1.0

Release 1.0 is commit `57030c3` (tag `v1.0`). Its figures come from run **S26**,
`make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
(both revisions, now the default), from a clean checkout of `3d7d043`
brought forward to `0695249` while the base revision's steps ran and before
any ECO step (the commit between changes only the top's ECO round
settings). It took 5 h 14 min on 15 cores, beside trial runs in its first
two and a half hours. Its summary ended SIGNOFF SUMMARY FAIL on three
steps: the two flat-timing steps, and the ECO top's sign-off, whose only
failed item was the stale `signoff/pending` row for that top's slack
(nothing failed under it). With the row removed (`c2bc575`), the same
step ran again on S26's databases (**S26b**, `make -o signoff-top-build -o
signoff-partition-run signoff-top-run REVISION=eco NUM_CORES=8
SIGNOFF_FLAGS=--record`) and `make signoff-summary` then reads
SIGNOFF SUMMARY FAIL: 2 of 26 steps failed or did not run, the two flat-timing steps. The commits after `c2bc575` up to the release add records alone.

Run **S27** repeated the release in one uninterrupted
`make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
from a clean checkout of `77fc5b9`, which differs from the release only in
flat timing's report of the paths between the two clocks. It took 5 h 26 min
on 15 cores. Both levels of both revisions reached SIGNOFF PASS with
S26's and S26b's figures, its `--record` outputs equal the committed ones,
and its summary reads SIGNOFF SUMMARY FAIL: 2 of 26 steps failed or did not
run, the two flat-timing steps.

The RTL, constraints and layout are those of release 1.0 (`57030c3`).

| Revision | `sdm_partition` | `kearney_sdm` | Flat timing | Scan, targets, reset, loop |
|---|---|---|---|---|
| Base, 927.5 ps | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (29 passed) | fails: -26.0 ps at SS, one pin at 336.2 ps | pass |
| ECO, 888.9 ps | **SIGNOFF PASS** (29 passed; 38 cells touched) | **SIGNOFF PASS** (30 passed, S26b; 428 cells touched) | fails: -48.5 ps at SS, one pin at 327.9 ps | pass |

Closed:

- Both levels of both revisions are signed off by the sign-off command
  (`signoff`, version 1.6d), each level on its own configuration and
  locked limits.
- The ECO revision's rounds touch 38 of the partition's 54,337 standard
  cells (0.07%) and 428 of the top's 76,226 (0.56%), against the
  cap of 4% of each; each round is proved equivalent to the frozen netlist
  and its list of touched cells is in `eco/`.
- Scan shift through every chain, the reset X-check, the estimator loop
  latency and the specification targets pass in both revisions.
- `make views-all` builds the hand-off views of both revisions in one
  command (run V6, 10 min 27 s on S26's databases).

Open (`signoff/pending`). The release does not meet the aim that every own check passes: flat timing fails in both revisions.

- Flat timing across the hierarchy misses setup at SS in functional mode
  in both revisions, on the configuration paths from `u_axi_regs`
  (`axi_clk`) into `u_partition_3` (`core_clk`), and one partition input
  pin is over the 320 ps slew limit. The partitions' timing views are
  written on an ideal input edge, while the input hold buffer behind a
  pin that the top drives with a 300 ps edge takes up to 55 ps more than
  they carry. Three attempts at the top's side are recorded (S22's
  boundary margin, S23's buffering, T22's driver sizing; best -3.9 ps in
  T22, not the committed flow); V4 measured the fix at the views' side
  (views written at the top's input edges, with the top's repair held to
  that limit), which needs the top built again and has not been built.
  Chip integration should treat the configuration registers as not
  closed against the partitions' real input edges. The same paths leave
  `axi_clk` no lag at SS against `core_clk` at the pins (integration notes,
  Clocks).
- After its tree, the top misses setup by 19.9 ps in the flow's own
  placement-stage timing (`top_placed_setup`); routed sign-off meets it.

The ECO revision's top closed in this release. In S25 it missed by 2.7 ps
on the 90 um wire from `u_partition_3/stat_phase[9]` to the estimator. The
round now puts a repeater midway on such wires of failing paths, moves
cells at the top only for failing paths, and works its setup repair at the
top to 2 ps, after trials E7 to E9 (`runs/eco_top.rst`) showed resizes on
met paths losing up to 12 ps once routed.

RTL freeze is declared at commit `2d784a7`. Two changes have been made
since, each with its report: `a79d529` makes state 0's used bit in the record
bank a constant (sign-off's RTL register check, S10b), and `73c5323`
rebalances the estimator loop at 12 cycles (edges 7 and 9 missed placed
slack at the top by 40.5 and 58.1 ps in T8). The function checks were run
again on each.

## Targets and results

Figures name their run (`runs/README.rst`). S26 is the release run, and
S27 gave S26's and S26b's figures again in one run; where a figure comes
from another run, that run is named. Times are at SS unless
a corner is named.

| Target | Specification | Base, 927.5 ps | ECO, 888.9 ps | Run |
|---|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | the same RTL | bench `workload`, S26 (both levels) |
| Bench against the reference model | every run passes | 15 of 15 items (partition), 16 of 16 (top); 24 of 24 gate-level items at both levels | the same on the ECO netlists | S26 |
| Mutants, all / control | at least 85% / 70% | partition 30 of 30 / 19 of 20, top 28 of 30 / 19 of 20 | partition the same | S26 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 97.9%, top 99.7% / 98.7% | the same RTL | S26 |
| Estimator loop | at most 12 cycles | 12 cycles in all 215 intervals | the same RTL | `make loop-latency` in S26 |
| Loop stages, slack | met | +79.2 ps or more (edge 10 the least; placement estimates, ideal clocks) | +3.2 ps or more (edge 6 at the top; placement estimates of the routed databases, propagated clocks) | T17 (base); L2 on S25's ECO databases, an earlier top round (ECO) |
| Partition setup, routed | met | +3.8 ps (func, SS) | +3.1 ps | S26 |
| Partition hold, routed | met | +9.5 ps (FF) | +9.1 ps (FF) | S26 |
| Partition clock | slew at most 60 ps at TT | met (sign-off `clocks`); insertion 252.6 to 291.8 ps, skew 39.2 ps | met; 253.1 to 292.3 ps, skew 39.2 ps | S26 (`make clock-report`) |
| Partition utilization | 53% routed | 53.0% (7,489 um2 of 14,120 um2 of core) | 53.0% | S26 targets |
| Partition die | at most 14,700 um2 | 14,679 um2 | 14,679 um2 (frozen outline) | S26 |
| Partition routing, DRC, LVS | no violation | none | none | S26 |
| Partition IR drop | at most 0.75% | 0.673% | 0.703% | S26 |
| Partition power | reported | 35.8 mW over the workload | 37.1 mW | S26 |
| Total placed cells | about 112,000 (planned 244,000 after correction) | 239,999 logic cells (4 x 45,311 + 58,755), 293,574 placed in all | 293,582 placed in all | S26 targets |
| SLVT share | at most 32% | 2.1% partition, 3.9% top | 2.2% partition, 4.5% top | S26 targets |
| ECO cells touched | at most 4% a level | | partition 38 of 54,337 (0.07%), top 428 of 76,226 (0.56%) | S26 (`eco/`) |
| Die | near 1.5:1, at most 86,000 um2 | 355.212 um by 241.92 um, 1.468:1, 85,933 um2 | the same (frozen outline) | S26 targets |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,879 M7 shapes inside | 33.46%; 0 of 4,891 | S26 targets |
| Top setup, routed | met | +4.0 ps (func, SS), met at every corner | +1.5 ps (func, SS), met at every corner | S26; ECO S26b |
| Top hold, routed | met | +2.3 ps (FF), met at every corner in both modes | +1.8 ps (FF), met at every corner in both modes | S26 |
| Top clocks | port registers within 46 ps of the mean, slew at most 60 ps at TT | met (sign-off `clocks`); `core_clk` registers 593.6 to 699.2 ps, partition pins 384.5 to 434.7 ps | met; 593.9 to 699.6 ps, pins 384.5 to 434.7 ps | S26 (`make clock-report`) |
| Top slew | at most 320 ps | met, the partitions' pins included | met (sign-off `electrical`) | S26 |
| Top routing, DRC, LVS | no violation | none | none | S26 |
| Top IR drop | at most 1.75% | 1.61% | 1.67% | S26 |
| Top power | reported | 175.5 mW over the workload | 182.1 mW | S26 |
| Flat timing | met | **not met**: func SS setup -26.0 ps (`prior_7[3]` into `u_partition_3`), one pin at 336.2 ps (`u_partition_1/input2205/A`); hold +11.2 ps (SS), +2.3 ps (FF); shift SS fails on the same pin | **not met**: func SS setup -48.5 ps (`prior_5[2]` into `u_partition_3`), the same pin at 327.9 ps; hold +12.2 ps (SS), +1.8 ps (FF); shift SS fails on that pin | S26 (`make flat-timing`) |
| Scan shift, every chain | flushed | partition 4 of 4 chains, top 19 of 19 (top chains 2,377, 2,377 and 201 flops), in simulation of the final netlists | the same on the ECO netlists | S26 |
| Reset X-check | no unknown control output | 717 cycles, none | the same RTL | S26 |

The measured cell counts are about 2.5 times the requirements' estimate. The
level metrics of the lane back ends and the exact estimator and ring-scale
arithmetic at the top are most of it (`runs/sizing.rst`). `SLIP_STATES` is 1,
the accepted value nearest 112,000 cells.

Open items are listed in `signoff/pending`, each with its figure and cause.

## Using the repository

The sign-off command `signoff` (installed on the build machine) judges every
level; only its SIGNOFF PASS signs a level off. The flow needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

The test command, which CI runs, is

    make -j8 --output-sync=target ci NUM_CORES=3 CI_SIGNOFF_CORES=3

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset check, the estimator loop latency, the
partition through global placement with its constraint, macro, supply,
floorplan and target checks, the loop-stage slack, the scan shift simulation,
and `signoff run --early` on both levels. Each of our own checks also runs on
a damaged input and must fail there. CI took 54 minutes on commit `586bb1e`
from a fresh clone, one job at a time. It now runs the levels and the function
checks side by side at pinned thread counts, synthesizes the partition once in
its own variant and builds the top's netlist beside the partition's placement:
CI's record of its run on `4081907` gives 705 s (11.8 minutes), and
`.ci/run` in a fresh clone of `a7700e1` with an empty `HOME` took 581 s
(9.7 minutes, run C1), within the aim of 20 minutes.

| Target | What it builds |
|---|---|
| `make partition-place`, `partition-final` | partition through placement, or to GDS |
| `make partition-early-views`, `partition-abstract` | partition LEF and Liberty after its tree, or from the routed partition, one corner a session |
| `make top-netlist` | the top's netlist, against a view of the partition's ports |
| `make top-place`, `top-grt`, `top-final` | top placed on the partition's post-tree views, then its tree, global route and route to GDS on the routed partition's views; `TOP_VARIANT=name` builds a trial top in a folder of its own |
| `make check-floorplan`, `check-targets` | floorplan, scan and specification targets of the placed or routed levels |
| `make loop-latency`, `loop-slack` | estimator loop in cycles, and the placed slack of each loop stage |
| `make scan-shift-partition`, `scan-shift-top` | scan shift simulation through every chain |
| `make flat-timing` | flat timing of both levels in sta, at SS and FF in both modes, with the worst slack between the two clocks each way |
| `make crossing-slack` | the worst slack between the two clocks each way at the top on the partitions' views, at SS and FF (`REVISION=eco` for the ECO revision) |
| `make clock-report` | clock insertion delay and skew of each level |
| `make cases` | the bench vectors from the reference model |
| `make ci` | the CI checks above |
| `make signoff` | both revisions: every level rebuilt to GDS, the ECO rounds included, each level's whole sign-off run and the own checks, with one summary in `build/signoff/summary.txt`; `make -j3 --output-sync=target signoff NUM_CORES=8` took 4 h 26 min on 15 cores (S25), `SIGNOFF_REVISIONS=base` the base revision alone (3 hours at `NUM_CORES=10`, S18) |
| `make views REVISION=base`, `REVISION=eco`, `views-all` | hand-off views of both levels of a revision, or of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make eco-partition`, `eco-top` | one timing ECO round of the ECO revision on a routed level, with its touched-cell list |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the two register-file macros |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | self-checking bench, vectors, reset X-check |
| `flow/` | constraints by mode and level, flow settings and Tcl hooks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | ECO round script and the touched-cell lists it writes |
| `runs/` | run table, run records, layout pictures |
