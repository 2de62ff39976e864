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

The second picture is the routed top of run T14 (S18), its cells before fill: the
four partitions in a row, and above them the band with each polarization's
broadcast unit (blue), estimator (green), demap unit (teal) and record SRAM
(dark grey) over its own two partitions; the pilot unit (pink) and AXI
registers (orange) in the west column, clock, hold and repair buffers in red.

## Status

The base revision (927.5 ps) is being closed. **`sdm_partition` is signed
off**: S18, one `make signoff` from a fresh clone, rebuilt it as P11 (the
same netlist, abstract and timing views as P10) and its whole run ends
SIGNOFF PASS with 29 checks passed. **The top is not signed off.** In the
same run the top T14 reaches GDS with no router fault and its whole run
passes 27 checks, setup (+1.6 ps at SS), hold (+5.1 ps), routing, DRC, LVS,
IR drop (1.61%), power and parasitics among them, but fails three:

- `clocks`: the port registers' clock skew in functional mode is 76.2 ps at
  SS and 62.0 to 64.0 ps at TT and FF against a window of 46.4 ps (the pilot
  unit's gated registers early at SS, the column's input registers late at
  TT and FF); T12 and T13 met it. Traced so far: the repairs at global
  routing swapped the clock trunk toward the column and the pilot branch's
  buffers from LVT to SLVT after the tree step had balanced that branch, on
  placement estimates that overstate the pilot tree's first net 17 times.
  The flow now holds the clock network out of those repairs (`3d99cab`);
  at global route (T15G) that keeps the trunk at LVT and takes back about a
  quarter of the pilot registers' drift, and the gated branches still need
  balancing on parasitics nearer the routed ones.
- `electrical`: one pin at 327.7 ps against the slew limit of 320 ps at SS,
  left by the first pass of the repair on the routed wires. A second pass,
  run on its own on T14's database (T14b in `runs/top_route.rst`), left
  that pin and ended with 290 router faults beside clock nets, so the flow
  keeps one pass (`7578d80`) and the pin stays open.
- `record`: `runs/signoff.csv` still holds the last recorded run's figures
  (S16); it is written by the next whole run with `--record`.

The project's own checks in S18 pass: flat timing across the hierarchy in
both modes at SS and FF (func setup +0.2 ps, hold +5.1 ps at FF), scan shift
through all 4 partition chains and all 19 top chains, the target scripts,
the reset X-check and the loop latency. So the base revision's closure
target, one clean `make signoff` with SIGNOFF PASS at both levels and the
own checks passing, is met for the partition and missed for the top on the
three items above, each in `signoff/pending`.

The fixes since S17Q, each traced on T13 first (`runs/top_route.rst`): the
record SRAMs now sit on an M7 strap pair (T13 read 4.14% of drop on VSS at
one SRAM, T14 1.61% in all); a repair on the routed wires after the
detailed route fixes slew, setup and hold and moves slow clock leaves'
buffers to their registers (T13: 49 slew pins, hold -12.6 ps; T14: 1 pin,
hold met); and the flow's own make runs one job at a time, since make
-j signoff from a fresh clone stopped in the partition's floorplan.

The ECO revision (888.9 ps) has its first round: R1 on P10 touches 13 cells
and its whole run ends SIGNOFF PASS with 29 checks passed (setup +3.1 ps).
`make signoff SIGNOFF_REVISIONS="base eco"` now adds the ECO revision's
rounds and runs; it has not been run. The top's ECO rounds wait for a
signed-off base top: a dry round on T13 (E2) reached -5.6 ps at 888.9 ps
from -33.9 ps with 71 cells before hold stopped it. The hand-off views of
both revisions and release 1.0 are not done.

The figures below come from the runs they name, recorded in `runs/`. S18 is
`make -j3 signoff NUM_CORES=10` in a fresh clone, started at `23119c0`; the
clone was brought forward to `0020df1` before the top's route step read
its repair script (those commits changed that script, the ECO revision's
make rows and `signoff/pending` only), and its summary names `4acfbb8`, the clone's
commit when it ended, whose later changes touch only the repair's second
pass. P10, S15 and R1 are at `cc42086`.

RTL freeze is declared at commit `2d784a7`. Two changes have been made
since, each with its report: `a79d529` makes state 0's used bit in the record
bank a constant (sign-off's RTL register check, S10b), and `73c5323`
rebalances the estimator loop at 12 cycles (edges 7 and 9 missed placed
slack at the top by 40.5 and 58.1 ps in T8). The function checks were run
again on each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | bench `workload`, S18 (both levels) |
| Bench against the reference model | every run passes | 15 of 15 items (partition), 16 of 16 (top); 24 of 24 gate-level items at both levels | S18 |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 30 / 19, top 28 / 19 | S18 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 97.9%, top 99.7% / 98.7% | S18 |
| Estimator loop | at most 12 cycles | 12 cycles in all 215 intervals | `make loop-latency` in S18 |
| Top loop stages, slack at SS | met | +79.1 ps or more (edge 10 the least; placement estimates, ideal clocks) | `make loop-slack` on T14's final database |
| Partition setup at SS, routed | met | +3.8 ps (func) | S18 (as S15) |
| Partition hold, routed | met | +9.5 ps (FF) | S18 (as S15) |
| Partition clock | slew at most 60 ps at TT | met (sign-off `clocks`); insertion 252.6 to 291.8 ps at SS, skew 39.2 ps (`make clock-report`) | S18 |
| Partition utilization | 53% routed | 53.0% (7,489 um2 of 14,120 um2 of core) | `make check-targets` in S18 |
| Partition die | at most 14,700 um2 | 14,679 um2 | S18 |
| Partition routing, DRC, LVS | no violation | none (DRC on the windows that sign-off draws) | S18 |
| Partition IR drop | at most 0.75% | 0.673% | S18 (as S15) |
| Partition power | reported | 35.8 mW over the workload | S18 |
| Total placed cells | about 112,000 (planned 244,000 after correction) | 239,999 logic cells (4 x 45,311 + 58,755), 293,443 placed in all | `make check-targets` in S18 |
| SLVT share | at most 32% | 2.1% partition, 4.2% top | `make check-targets` in S18 |
| Die | near 1.5:1, at most 86,000 um2 | 355.212 um by 241.92 um, 1.468:1, 85,933 um2 | `make check-targets`, S18 |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,846 M7 shapes inside | `make check-targets` in S18 |
| Top setup at SS, routed | met | +1.6 ps, met at every corner | S18 |
| Top hold, routed | met | +5.1 ps, met at every corner in both modes | S18 |
| Top clocks | port registers within 46 ps of the mean, slew at most 60 ps at TT | **not met**: clock slew met, port-register skew 76.2 ps at SS, 62.0 at TT, 64.0 at FF in functional mode (13 of 16 items); `core_clk` registers 528.7 to 696.8 ps, partition pins 381.4 to 432.6 ps (`make clock-report`) | S18 |
| Top slew | at most 320 ps | **not met**: 1 pin over at SS (327.7 ps) | S18 |
| Top routing, DRC | no violation | none after five router passes and the repair's six; DRC clean | T14, S18 |
| Top LVS | no violation | none | S18 |
| Top IR drop | at most 1.75% | 1.61% (VDD, at the record SRAM of polarization 1), 1.60% (VSS) | S18 |
| Top power | reported | 175.4 mW over the workload, each partition at its own run's 35.8 mW | S18 |
| Flat timing, both levels | met | func SS setup +0.2 ps, hold +12.2 ps; func FF hold +5.1 ps; shift met at SS and FF | `make flat-timing` in S18 |
| Scan shift, every chain | flushed | partition 4 of 4 chains, top 19 of 19 chains, in simulation of the final netlists | S18 (`runs/checks.rst`) |
| Reset X-check | no unknown control output | 717 cycles, none | `make signoff-reset-xcheck` in S18 |
| ECO revision, partition | 888.9 ps, at most 4% of cells touched | SIGNOFF PASS, setup +3.1 ps, 13 cells touched (cap 2,173) | R1 |
| ECO revision, top | 888.9 ps | not started; a dry round on T13 reached -5.6 ps from -33.9 ps with 71 cells | E2 |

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
CI's record of its run on `4081907` gives 705 s (11.8 minutes), within the
aim of 20 minutes.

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
