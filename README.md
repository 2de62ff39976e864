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

The picture is the routed partition of run P10 (signed off in S15), its cells before fill: lane
front ends (green) along the south edge under the symbol pins, lane back ends
(blue) above them, the record bank (orange) beside the two delay-buffer SRAMs
on the east edge, and clock, hold and repair buffers in red.

<img src="runs/top_routed.png" alt="Routed kearney_sdm" height="320">

The second picture is the routed top of run T12, its cells before fill: the
four partitions in a row, and above them the band with each polarization's
broadcast unit (blue), estimator (green), demap unit (teal) and record SRAM
(dark grey) over its own two partitions; the pilot unit (pink) and AXI
registers (orange) in the west column, clock, hold and repair buffers in red.

## Status

The base revision (927.5 ps) is being closed. **`sdm_partition` is signed
off**: the partition was rebuilt from the committed flow on a new machine as
P10 (flow of `b599549`, P9's layout exactly), and its whole run S15 ends
SIGNOFF PASS with 28 checks passed. **The top is not signed off.** Its run T12
(flow of `87b5f84`) routes with no fault and meets setup at every corner in
sign-off, but its whole run S16 fails on items with known causes, listed in
`signoff/pending`: the tie cells of constant partition pins have names that
the parasitics cannot match (so power and IR drop could not run), the top
was routed on an early partition abstract that left the partitions' edge
margins open (17 LVS shorts and the macro check), 23 pins over the slew
limit at SS, and small hold misses on scan paths. The flow after `0be7b62`
fixes the first two at their cause. A diagnostic copy of T12 with the tie
cells renamed (S16N) gives clean parasitics and an IR drop of 1.68% on VDD
and 4.15% on VSS at the record SRAM of polarization 0, so the VSS grid
around the record SRAMs is still open. T13, the top built with both fixes
(flow of `e61bbe6`, variant `t13`), reaches global route with no overflow,
setup +19.3 ps and hold met after the repairs, and every loop edge at
+53.7 ps or more; its detailed route and any sign-off of it are recorded in
`runs/top_route.rst` as far as they got.

The ECO revision (888.9 ps) has its first round: R1 on P10 touches 13 cells
and its whole run ends SIGNOFF PASS with 29 checks passed (setup +3.1 ps).
The top's ECO rounds, the hand-off views of both revisions and release 1.0
are not done. `make signoff` has not yet been run whole from a clean
checkout; P10 and T12 were built with the targets that it runs.

The figures below come from the runs they name, recorded in `runs/`; the
runs of this status are P10, S15 and R1 (`cc42086`), T12 and S16 (flow of
`87b5f84`, figures committed at the last commit of this README).

RTL freeze is declared at commit `2d784a7`. Two changes have been made
since, each with its report: `a79d529` makes state 0's used bit in the record
bank a constant (sign-off's RTL register check, S10b), and `73c5323`
rebalances the estimator loop at 12 cycles (edges 7 and 9 missed placed
slack at the top by 40.5 and 58.1 ps in T8). The function checks were run
again on each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | bench `workload`, S15, S16 |
| Bench against the reference model | every run passes | 15 of 15 items (partition), 16 of 16 (top); 24 of 24 gate-level items at both levels | S15, S16 |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 30 / 19, top 28 / 19 | S15, S16 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 97.9%, top 99.7% / 98.7% | S15, S16 |
| Estimator loop | at most 12 cycles | 12 cycles in all 215 intervals | `make loop-latency` on `73c5323` |
| Top loop stages, slack at SS | met | +32.0 ps or more after the repairs at global routing (edge 6 the least, propagated clocks) | T12 |
| Partition setup at SS, routed | met | +3.8 ps (func) | S15 |
| Partition hold, routed | met | +9.5 ps (FF) | S15 |
| Partition clock | slew at most 60 ps at TT | met (sign-off `clocks`); insertion 252.6 to 291.8 ps at SS, skew 39.2 ps (`make clock-report`) | S15, T12 |
| Partition utilization | 53% routed | 53.0% (7,489 um2 of 14,120 um2 of core) | `make check-targets` on P10 |
| Partition die | at most 14,700 um2 | 14,679 um2 | S15 |
| Partition routing, DRC, LVS | no violation | none (DRC on the windows that sign-off draws) | S15 |
| Partition IR drop | at most 0.75% | 0.673% | S15 |
| Partition power | reported | 35.8 mW over the workload | S15 |
| Total placed cells | about 112,000 (planned 244,000 after correction) | 240,010 logic cells (4 x 45,311 + 58,766), 293,572 placed in all | `make check-targets` on P10 and T12 |
| SLVT share | at most 32% | 2.1% partition, 2.8% top | `make check-targets` |
| Die | near 1.5:1, at most 86,000 um2 | 355.212 um by 241.92 um, 1.468:1, 85,933 um2 | `make check-targets`, S16 |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,866 M7 shapes inside | `make check-targets` on T12 |
| Top setup at SS, routed | met | +17.0 ps, met at every corner | S16 |
| Top hold, routed | met | -14.5 ps at SS on 8 endpoints, -3.6 ps at TT (a scan-in path of the pilot unit); shift -17.8 ps at SS (`scan_en` to AXI registers) | S16 |
| Top clocks | port registers within 46 ps of the mean, slew at most 60 ps at TT | met (sign-off `clocks`, 16 of 16); `core_clk` registers 482.1 to 648.9 ps, partition pins 360.3 to 394.3 ps (`make clock-report`) | S16, T12 |
| Top slew | at most 320 ps | 23 pins over at SS (417.7 ps the worst), 7 at FF (322.4 ps) | S16 |
| Top routing | no violation | none after five router passes | T12, S16 |
| Top LVS | no violation | 17 shorts at the partitions' north edge (early abstract) | S16 |
| Top IR drop | at most 1.75% | not measured on T12 (parasitics); 1.68% VDD, 4.15% VSS on the renamed copy | S16, S16N |
| Flat timing, both levels | met | SS: func setup -32.2 ps (a scan-in path into `u_partition_3`) and -6.0 ps (loop edge 12), hold -14.5 ps in both modes; FF: met in both modes, hold +0.5 ps | `make flat-timing` on S15 and S16 |
| Scan shift, every chain | flushed | partition 4 of 4 chains, top 19 of 19 chains, in simulation of the final netlists | P10, T12 (`runs/checks.rst`) |
| Reset X-check | no unknown control output | 717 cycles, none | `make signoff-reset-xcheck` |
| ECO revision, partition | 888.9 ps, at most 4% of cells touched | SIGNOFF PASS, setup +3.1 ps, 13 cells touched (cap 2,173) | R1 |
| ECO revision, top | 888.9 ps | not started | |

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
its own variant and builds the top's netlist beside the partition's placement;
from the pieces timed on this machine (`18fed6b`) that is about 19 to 20
minutes on eight cores, not yet measured whole.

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
| `make signoff` | every level rebuilt to GDS, both whole sign-off runs and the own checks, with one summary in `build/signoff/summary.txt` |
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
