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

The picture is the routed partition of run P9 (signed off in S13), its cells before fill: lane
front ends (green) along the south edge under the symbol pins, lane back ends
(blue) above them, the record bank (orange) beside the two delay-buffer SRAMs
on the east edge, and clock, hold and repair buffers in red.

<img src="runs/top_routed.png" alt="Routed kearney_sdm" height="320">

The second picture is the routed top of run T7, its cells before fill: the
four partitions in a row, and above them the band with the broadcast units
(blue), estimators (green), demap unit (teal) and the record SRAMs (dark
grey); the pilot unit (pink) and AXI registers (orange) in the west column,
clock, hold and repair buffers in red.

## Status

This is the end of the first full pass (clock trees, routing, GDS and whole
sign-off runs at both levels in both modes): both levels reach GDS and have
a whole sign-off run, and every class of violation is listed in
`signoff/pending`. **`sdm_partition` is signed off**: its eighth run (P8, RTL
`a79d529`, flow variant `p8`) ends SIGNOFF PASS in the whole run S12, 27
checks passed. The top is not: its seventh run (T7) reaches GDS with its
router stopped after two passes, and its whole run S11 ends SIGNOFF FAIL on
the hardened-block check (it read P6's GDS, written again after P6's own run
S10b), with size, electrical, slack, clocks, IR, routing, LVS and DRC open.
The top still stands on P6's views; its next run takes P8's. The figures
name their runs, which are recorded in `runs/`; the function figures come
from commit `a79d529`, the partition's sign-off figures from S12 (P8), the
top's routed figures from `219c3a3` (T7, S11) and T7's flow figures from
`c95164f`.

RTL freeze is declared at commit `2d784a7`: the RTL and bench sources in
`rtl/`, `tb/` and `tests/` as of that commit. Any later RTL change needs a
reason from a report, a review or a failing test. One has been made since:
`a79d529` makes state 0's used bit in the record bank a constant rather than
a held register bit, for sign-off's RTL register check (S10b), where the
register that synthesis removes had no partner. The function checks were run
again on it (`--only design,bench,coverage,mutants` at both levels, the
reset X-check and the loop latency, all pass); no layout has it yet. The
outline recomputed from
the routed partition at 53% utilization is in `doc/plan.rst` (floorplan);
the build still uses the larger outline sized before routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | bench `workload`, S5, S8 |
| Bench against the reference model | every run passes | 11 of 11 runs pass at both levels (`a79d529`); 22 of 22 gate-level items (S8, S11) | S5, S8, S11 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 20, partition 30 / 19 (`a79d529`) | S5, S8 |
| Coverage, lines / branches | 90% / 90% | top 99.8% / 98.9%, partition 99.4% / 97.9% (`a79d529`; an unused state's three lines are unreachable at `SLIP_STATES` 1) | S4, S8 |
| Estimator loop | at most 12 cycles | 12 cycles in all 215 intervals | L1 |
| Partition loop stages, placed slack at SS | met | +10.5 ps or more (edge 3 the least) | P8 (`make loop-slack-partition` on its global placement) |
| Top loop stages, placed slack at SS | met | edges 7 and 9 miss by 69.0 and 71.6 ps before repair, the others are met (T7 keeps T6's placement) | T6 |
| Partition setup at SS, routed | met | +13.1 ps (func) | S12 |
| Partition hold, routed | met | +7.5 ps | S12 |
| Partition clock | slew at most 60 ps at TT | slew 51.8 ps at TT, port skew 14.2 ps at SS; P6: 260.3 to 288.1 ps insertion at SS, skew 27.8 ps (`make clock-report`) | S12, P6 |
| Partition cells | about 24,000 (ceiling 48,000) | 48,525 synthesized, 45,367 buffers and ties aside | S12 |
| Top cells | about 16,000 (ceiling 32,000, 48,000 synthesized) | 52,099 synthesized, buffers and ties aside (55,451 in all) | S11, T3 |
| Total placed cells | about 112,000 | 282,745 (4 x 54,005 + 66,725) | P6, T7 |
| Partition utilization | 53% routed | 50% (7,489 um2, the flow's report) | P8 |
| Partition routing | no violation | none after six passes | P8, S12 |
| Top setup at SS, routed | met | -150.4 ps on 186 endpoints (broadcast unit through the estimator), output setup -76.8 ps (`u_partition_2/scan_out[2]`); in the flow after the tree -97.4 ps on 71 (T7) | S11, T7 |
| Top hold at FF, routed | met | -29.0 ps on 151 endpoints (scan-in paths of the broadcast unit); -61.3 ps at SS | S11 |
| Flat timing, both levels | met | on P6 and T7: func SS setup -150.4 ps, hold -61.3 ps; func FF setup +49.8 ps, hold -39.4 ps (`axi_clk` registers into `u_partition_0`); shift SS setup +344.0 ps, FF +370.4 ps, hold as in func | `runs/checks.rst` |
| Top clock tree | registers on port paths within 5% of the period (46 ps) of the mean | T7 routed: 502.9 to 788.8 ps, mean 700.2 ps; partition pins 464.4 to 519.1 ps (`make clock-report`); port skew 87.9 ps on 18 of 520 port registers (S11) | T7, S11 |
| Die | near 1.5:1 | 355.2 um by 246.0 um, 1.44:1 (343.3 um by 239.0 um recomputed) | T2, S8 |
| Top routing | no violation | 1,852 faults after two router passes (2,202 by the router's count, 1,985 of them in the band) | S11, T7 |
| Top M7 corridors | a third reserved, no top shape inside | 33.46%; 0 of 4,399 M7 shapes inside (T7 routed) | `make check-targets` |
| Partition DRC and LVS | no violation | none (DRC on the windows that sign-off draws) | S12 |
| Partition IR drop | at most 0.75% | 0.602% (VDD), 0.640% (VSS) | S12 |
| Top IR drop | at most 1.75% | 2.28% (VDD), 1.88% (VSS), at the record SRAMs | S11 |
| Top DRC and LVS | no violation | 108 LVS shorts from the router's faults; 112 DRC markers in 7 rules on 180 of 900 windows | S11 |
| Scan shift, every chain | flushed | 19 of 19 chains on T7 after its tree with P6 | `runs/checks.rst` |
| Partition power | reported | 35.7 mW over the workload | S12 |
| ECO revision at 888.9 ps | within 4% of cells | not started | |

The measured cell counts are about 2.5 times the plan's. The level metrics of
the lane back ends and the exact estimator and ring-scale arithmetic at the top
are most of it (`runs/sizing.rst`). `SLIP_STATES` is 1, the accepted value
nearest 112,000 cells.

Open items are listed in `signoff/pending`, each with its figure.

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
| `make top-place`, `top-grt`, `top-final` | top placed on the partition's post-tree views, then its tree, global route and route to GDS on the routed partition's views |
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
