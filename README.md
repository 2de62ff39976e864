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

The base revision (927.5 ps) is signed off at both levels in one run from a
clean checkout, with one of the project's own checks failing. **S22**,
`make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
from a clean checkout of `8702f22` (3 h 24 min), gives **SIGNOFF PASS for
`sdm_partition`** (28 passed) and **SIGNOFF PASS for `kearney_sdm`** (T20,
29 passed: setup +4.0 ps at SS, hold +2.3 ps at FF, met at every corner, no
slew violation, IR drop 1.61%); scan shift through every chain, the target
scripts, the reset X-check and the loop latency pass. **Flat timing across
the hierarchy fails**: -26.0 ps at SS in functional mode on a configuration
path into `u_partition_3`, and one pin at 336.2 ps, so S22's summary ends
SIGNOFF SUMMARY FAIL (1 of 13 steps). The cause: the partitions' timing
views are written on an ideal input edge, and the input hold buffer behind
a partition pin that the top drives with a 300 ps edge takes up to 55 ps
more than they carry.

Two attempts at that cause, both recorded in `runs/top_route.rst`:

- S23 (clean checkout of `0f70a2c`) buffered every net into a partition
  input to 100 ps in the top's routed repair. The partition came out as in
  S22 (SIGNOFF PASS, 28 passed), but the top (T21) failed at -131.4 ps: the
  repair timed 308 new buffers on estimates that routing did not keep.
- T22 (`b4e27e0`, the top's route stage again in S23's tree) sizes up the
  400 buffers and inverters that drive the partitions' inputs instead,
  keeping their wires. Flat setup went from -26.0 to -3.9 ps (the worst is
  now a port budget, `sym_data[12]`; the configuration paths are met), and
  the top's sign-off read setup +3.6 ps and hold +1.9 ps, but five pins on
  two nets that were routed again came back at 323 to 344 ps behind strong
  drivers (resistive wire), so the top's sign-off failed on slew (29 passed,
  electrical failed).

Since T22's top fails sign-off where T20's passes, the committed flow
(`PARTITION_PIN_SLEW = 0`, `PARTITION_SETUP_MARGIN = 12`) builds T20's top
again; S22's figures are the base revision's, and no run has been made of
this commit's `make signoff` (its only difference from `8702f22` in what is
built is the sizing code, switched off). The next attempt needs a buffer
beside the far loads of resistive nets, timed on the routed wires.

The ECO revision (888.9 ps) has its partition round: R3 on P11 touches 13
cells and ends SIGNOFF PASS (30 passed; setup +3.1 ps, hold +9.1 ps). The
top's ECO round is not done: sizing and Vt swaps gain 3 ps of a 33.1 ps
miss (E3), and the top needs moves of another kind. The hand-off views
build with one command (`make views REVISION=base`, run V3 in 313 s on S23's
partition and the trial top T22); the ECO revision's views and release 1.0
are not done.

The figures below come from the runs they name, recorded in `runs/`. S21 is
`make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
at `fa6a557` in S18's clean tree; P11 is the partition of S18 (at
`23119c0`), built again unchanged in S22 and S23. P10, S15 and R1 are at
`cc42086`.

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
| Partition setup at SS, routed | met | +3.8 ps (func) | S21, S22 at `8702f22` (as S15, S18) |
| Partition hold, routed | met | +9.5 ps (FF) | S21, S22 (as S15, S18) |
| Partition clock | slew at most 60 ps at TT | met (sign-off `clocks`); insertion 252.6 to 291.8 ps at SS, skew 39.2 ps (`make clock-report`) | S21 |
| Partition utilization | 53% routed | 53.0% (7,489 um2 of 14,120 um2 of core) | `make check-targets` in S21 |
| Partition die | at most 14,700 um2 | 14,679 um2 | S18 |
| Partition routing, DRC, LVS | no violation | none (DRC on the windows that sign-off draws) | S18 |
| Partition IR drop | at most 0.75% | 0.669% (VDD), 0.673% (VSS) | S21 (as S15); S22 0.673% |
| Partition power | reported | 35.8 mW over the workload | S21 |
| Total placed cells | about 112,000 (planned 244,000 after correction) | 239,999 logic cells (4 x 45,311 + 58,755), 293,487 placed in all | `make check-targets` in S21 |
| SLVT share | at most 32% | 2.1% partition, 3.9% top | `make check-targets` in S21 |
| Die | near 1.5:1, at most 86,000 um2 | 355.212 um by 241.92 um, 1.468:1, 85,933 um2 | `make check-targets`, S21 |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,816 M7 shapes inside | `make check-targets` in S21 |
| Top setup at SS, routed | met | +4.0 ps, met at every corner, with the partitions' pins at 320 ps | S22 on T20 (S21: +4.1 ps) |
| Top hold, routed | met | +2.3 ps (FF), met at every corner in both modes | S22 on T20 |
| Top clocks | port registers within 46 ps of the mean, slew at most 60 ps at TT | met: port registers at most 22.8 ps (SS), 21.6 ps (TT), 31.5 ps (FF) from the mean in functional mode, clock slew 56.4 ps; `core_clk` registers 593.6 to 699.2 ps at SS, partition pins 384.5 to 434.7 ps (`make clock-report`) | S22 on T20 |
| Top slew | at most 320 ps | met, no pin over at any corner, the partitions' pins included | S22 on T20 |
| Top routing, DRC | no violation | none after seven router passes and the repair's six; DRC clean | T20, S22 |
| Top LVS | no violation | none | S22 |
| Top IR drop | at most 1.75% | 1.61% (VDD, at the record SRAM of polarization 1), 1.60% (VSS) | S21; S22 1.61% |
| Top power | reported | 175.5 mW over the workload, each partition at its own run's 35.8 mW | S22 |
| Flat timing, both levels | met | **not met**: func SS setup -26.0 ps (`prior_7[3]` into `u_partition_3`) and one pin at 336.2 ps (`u_partition_1/input2205/A`), hold +11.2 ps; func FF setup +206.4, hold +2.3 ps; shift SS fails on the same pin, shift FF met. S21 had read -3.8 ps; the trial top T22 (inputs' drivers sized, not the committed flow) reads -3.9 ps on `sym_data[12]` and 6 pins over | `make flat-timing` in S22; T22 |
| Scan shift, every chain | flushed | partition 4 of 4 chains, top 19 of 19 chains (top chains 2,377, 2,377, 201 flops), in simulation of the final netlists | S22 (`runs/checks.rst`) |
| Reset X-check | no unknown control output | 717 cycles, none | `make signoff-reset-xcheck` in S21 |
| ECO revision, partition | 888.9 ps, at most 4% of cells touched | SIGNOFF PASS, setup +3.1 ps, hold +9.1 ps, 13 cells touched (cap 2,173) | R1 on P10, R3 on P11 |
| ECO revision, top | 888.9 ps | not done; a dry round on T16 gains 3 ps of a 33.1 ps miss by sizing and Vt with 399 cells | E3 |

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
| `make signoff` | every level rebuilt to GDS, both whole sign-off runs and the own checks, with one summary in `build/signoff/summary.txt`; `make -j3 --output-sync=target signoff NUM_CORES=10` took 3 hours on 15 cores (S18); `SIGNOFF_REVISIONS="base eco"` adds the ECO revision |
| `make views REVISION=base` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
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
