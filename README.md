# KEARNEY-SDM

KEARNEY-SDM is the soft demapper of one digital subcarrier of a 1.6T coherent
receiver. It takes 16 dual-polarization, probabilistically shaped 64QAM symbols
a cycle from carrier recovery and gives the FEC six 5-bit LLRs for each, using
noise and residual-phase estimates over 32 pilot intervals and soft
quarter-turn slip recovery from the pilots that bound each interval. It is built
in ASAP7 as two levels: `sdm_partition`, hardened once and placed four times,
and the top `kearney_sdm`. The specification is `doc/plan.rst`, the port and
register view `doc/interface.rst`.

<img src="runs/partition_routed.png" alt="Routed sdm_partition" height="320">

The picture is the routed partition of run P10 (signed off in S15; S18 rebuilt it as P11, the same netlist and views), its cells before fill: lane
front ends (green) along the south edge under the symbol pins, lane back ends
(blue) above them, the record bank (orange) beside the two delay-buffer SRAMs
on the east edge, and clock, hold and repair buffers in red.

<img src="runs/top_routed.png" alt="Routed kearney_sdm" height="320">

The second picture is the routed top of run T20 (S22), its cells before fill: the
four partitions in a row, and above them the band with each polarization's
broadcast unit (blue), estimator (green), demap unit (teal) and record SRAM
(dark grey) over its own two partitions; the pilot unit (pink) and AXI
registers (orange) in the west column, clock, hold and repair buffers in red.

## Status

Release 1.0 is not declared: the ECO revision's top misses setup by 2.7 ps
on one endpoint, and flat timing across the hierarchy fails in both
revisions. What is closed and what is open, from **S25**,
`make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
SIGNOFF_REVISIONS="base eco"` from a clean checkout (started at `e2d4b70`
and brought forward to `b20dab1` before its ECO revision's steps; the
commits between change only the ECO round; 4 h 26 min on 15 cores), whose
summary ends SIGNOFF SUMMARY FAIL (3 of 26 steps):

| Revision | `sdm_partition` | `kearney_sdm` | Flat timing | Scan, targets, reset, loop |
|---|---|---|---|---|
| Base, 927.5 ps | **SIGNOFF PASS** (28 passed) | **SIGNOFF PASS** (29 passed) | fails: -26.0 ps at SS, one pin at 336.2 ps | pass |
| ECO, 888.9 ps | **SIGNOFF PASS** (29 passed; 38 cells touched) | SIGNOFF FAIL on slack only: -2.7 ps at SS, 1 endpoint (29 passed; 435 cells touched) | fails: -47.7 ps at SS (rerun at the ECO period, see below) | pass |

- The base revision is closed at both levels, with the figures of S22 at
  `8702f22` repeated to the picosecond: setup +3.8 ps and hold +9.5 ps in
  the partition, setup +4.0 ps and hold +2.3 ps at the top, IR drop 0.673%
  and 1.61%.
- The ECO revision's partition round passes sign-off (setup +3.1 ps,
  hold +9.1 ps). The top's round took setup from -32.0 ps to -2.7 ps with
  411 Vt swaps on the failing paths and buffers beside six weak partition
  pins (`runs/eco_top.rst`); the one endpoint left,
  `u_partition_3/stat_phase[9]` into the estimator's `window_phase[34]`,
  is a 25 fF wire from the partition to the band. A second round on it
  (E6, a trial; `make signoff` runs one round a level) touched four cells
  on the pilot unit's marginal paths and ended at -17.5 ps on 21 endpoints
  once routed, so the first round's database stays the ECO revision's.
- Flat timing fails in both revisions on the configuration paths from
  `u_axi_regs` into the partitions. The partitions' timing views are
  written on an ideal input edge; the input hold buffer behind a pin that
  the top drives with a 300 ps edge takes up to 55 ps more than they
  carry. Three attempts at the top's side are recorded (S22's boundary
  margin, S23's buffering, T22's driver sizing); V4 measured the fix at the
  views' side (the views written at the top's input edges add 30 ps at
  100 ps and 62 ps at 320 ps to the setup at the partition's pins), which
  has not been built. S25's flat-timing step of the ECO revision read the
  base constraints and timed at 927.5 ps (-10.3 ps); `e22dfb6` makes it
  read the revision's own, and the figure above is that step run again at
  888.9 ps on S25's ECO databases.
- The hand-off views build for both revisions with `make views-all`
  (run V5 in `runs/README.rst`).

The figures below come from the runs they name, recorded in `runs/`. S25
is the latest full run; S21 (`fa6a557`) and S22 (`8702f22`) are earlier
runs of the same flow, and P10, S15 and R1 are at `cc42086`.

RTL freeze is declared at commit `2d784a7`. Two changes have been made
since, each with its report: `a79d529` makes state 0's used bit in the record
bank a constant (sign-off's RTL register check, S10b), and `73c5323`
rebalances the estimator loop at 12 cycles (edges 7 and 9 missed placed
slack at the top by 40.5 and 58.1 ps in T8). The function checks were run
again on each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | bench `workload`, S21 (both levels) |
| Bench against the reference model | every run passes | 15 of 15 items (partition), 16 of 16 (top); 24 of 24 gate-level items at both levels | S21 |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 30 / 19, top 28 / 19 | S21 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 97.9%, top 99.7% / 98.7% | S21 |
| Estimator loop | at most 12 cycles | 12 cycles in all 215 intervals | `make loop-latency` in S21 |
| Top loop stages, slack at SS | met | +79.2 ps or more (edge 10 the least; placement estimates, ideal clocks) | `make loop-slack` on T17's final database |
| Loop stages at 888.9 ps, ECO revision | met | +3.2 ps or more (edge 6 at the top; edge 4 +19.2 ps in the partition; placement estimates of the routed databases, propagated clocks) | L2 on S25's ECO databases (`runs/eco_top.rst`) |
| Partition setup at SS, routed | met | +3.8 ps (func) | S25 (as S21, S22) |
| Partition hold, routed | met | +9.5 ps (FF) | S25 (as S21, S22) |
| Partition clock | slew at most 60 ps at TT | met (sign-off `clocks`); insertion 252.6 to 291.8 ps at SS, skew 39.2 ps (`make clock-report`) | S21 |
| Partition utilization | 53% routed | 53.0% (7,489 um2 of 14,120 um2 of core) | `make check-targets` in S21 |
| Partition die | at most 14,700 um2 | 14,679 um2 | S18 |
| Partition routing, DRC, LVS | no violation | none (DRC on the windows that sign-off draws) | S18 |
| Partition IR drop | at most 0.75% | 0.669% (VDD), 0.673% (VSS) | S21; S22 and S25 0.673% |
| Partition power | reported | 35.8 mW over the workload | S21 |
| Total placed cells | about 112,000 (planned 244,000 after correction) | 239,999 logic cells (4 x 45,311 + 58,755), 293,487 placed in all | `make check-targets` in S21 |
| SLVT share | at most 32% | 2.1% partition, 3.9% top | `make check-targets` in S21 |
| Die | near 1.5:1, at most 86,000 um2 | 355.212 um by 241.92 um, 1.468:1, 85,933 um2 | `make check-targets`, S21 |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,816 M7 shapes inside | `make check-targets` in S21 |
| Top setup at SS, routed | met | +4.0 ps, met at every corner, with the partitions' pins at 320 ps | S25 (as S22 on T20; S21: +4.1 ps) |
| Top hold, routed | met | +2.3 ps (FF), met at every corner in both modes | S25 (as S22 on T20) |
| Top clocks | port registers within 46 ps of the mean, slew at most 60 ps at TT | met: port registers at most 22.8 ps (SS), 21.6 ps (TT), 31.5 ps (FF) from the mean in functional mode, clock slew 56.4 ps; `core_clk` registers 593.6 to 699.2 ps at SS, partition pins 384.5 to 434.7 ps (`make clock-report`) | S22 on T20 |
| Top slew | at most 320 ps | met, no pin over at any corner, the partitions' pins included | S25 (as S22 on T20) |
| Top routing, DRC | no violation | none after seven router passes and the repair's six; DRC clean | T20, S22 |
| Top LVS | no violation | none | S22, S25 |
| Top IR drop | at most 1.75% | 1.61% (VDD, at the record SRAM of polarization 1), 1.60% (VSS) | S21; S22 and S25 1.61% |
| Top power | reported | 175.5 mW over the workload, each partition at its own run's 35.8 mW | S22, S25 |
| Flat timing, both levels | met | **not met**: func SS setup -26.0 ps (`prior_7[3]` into `u_partition_3`) and one pin at 336.2 ps (`u_partition_1/input2205/A`), hold +11.2 ps; func FF setup +206.4, hold +2.3 ps; shift SS fails on the same pin, shift FF met. S21 had read -3.8 ps; the trial top T22 (inputs' drivers sized, not the committed flow) reads -3.9 ps on `sym_data[12]` and 6 pins over | `make flat-timing` in S22 and S25; T22 |
| Flat timing, ECO revision | met | **not met**: func SS setup -47.7 ps at 888.9 ps on the same configuration paths; hold met | `make flat-timing` with the ECO constraints (`e22dfb6`) on S25's ECO databases |
| Scan shift, every chain | flushed | partition 4 of 4 chains, top 19 of 19 chains (top chains 2,377, 2,377, 201 flops), in simulation of the final netlists | S22, S25 (both revisions; `runs/checks.rst`) |
| Reset X-check | no unknown control output | 717 cycles, none | `make signoff-reset-xcheck` in S21 |
| ECO revision, partition | 888.9 ps, at most 4% of cells touched | SIGNOFF PASS, setup +3.1 ps, hold +9.1 ps, 38 cells touched (0.07%, cap 2,173), IR drop 0.703%, 37.1 mW | S25 (R1 and R3: the same figures with 13 cells) |
| ECO revision, top | 888.9 ps, at most 4% of cells touched | **not met**: setup -2.7 ps at SS on one endpoint (from -32.0 ps), every other sign-off check passes: hold +1.8 ps (FF), 435 cells touched (0.57%, cap 3,049), IR drop 1.67%, 182.1 mW, SLVT 4.5% | S25 |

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
| `make flat-timing` | flat timing of both levels in sta, at SS and FF in both modes |
| `make clock-report` | clock insertion delay and skew of each level |
| `make cases` | the bench vectors from the reference model |
| `make ci` | the CI checks above |
| `make signoff` | every level rebuilt to GDS, both whole sign-off runs and the own checks, with one summary in `build/signoff/summary.txt`; `make -j3 --output-sync=target signoff NUM_CORES=10` took 3 hours on 15 cores (S18); `SIGNOFF_REVISIONS="base eco"` adds the ECO revision (both: 4 h 26 min at `NUM_CORES=8`, S25) |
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
