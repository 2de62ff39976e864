# KEARNEY-SDM

KEARNEY-SDM is the soft demapper of one digital subcarrier of a 1.6T coherent
receiver. It takes 16 dual-polarization, probabilistically shaped 64QAM symbols
a cycle from carrier recovery and gives the FEC six 5-bit LLRs for each, using
noise and residual-phase estimates over 32 pilot intervals and soft
quarter-turn slip recovery from the pilots that bound each interval. It is built
in ASAP7 as two levels: `sdm_partition`, hardened once and placed four times,
and the top `kearney_sdm`. The specification is `doc/plan.rst`, the port and
register view `doc/interface.rst`.

<img src="runs/partition_placed.png" alt="Placed sdm_partition" height="320">

The picture is the placed partition of run P1: lane front ends (green) along the
south edge under the symbol pins, lane back ends (blue) above them, the record
banks (orange) beside the two delay-buffer SRAMs on the east edge.

## Status

This is the trial netlist. The RTL, the reference model and the bench are at
full size and pass together; both levels have been placed, and neither has
been routed. Nothing is signed off. The function figures come from commit
`5d38cab` (run S3) and the layout figures from the runs named in the table
(see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols a cycle | 16.000 | bench `workload`, S3 |
| Bench against the reference model | every run passes | 10 of 10 runs pass | S3 |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 28 / 19, partition 30 / 19 | S3 |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.1%, partition 100% / 98.4% | S3 |
| Partition setup at SS after placement | within about 5% (-46 ps) | -10.3 ps, TNS -37.0 ps; -54.9 ps after the tree | P2 |
| Top setup at SS after placement | met | -180.3 ps, TNS -28,259 ps (ideal top clocks) | T2 |
| Partition cells | about 24,000 (ceiling 48,000) | 47,795 synthesized | P2 |
| Top cells | about 16,000 (ceiling 32,000, 48,000 synthesized) | 55,649 synthesized | T2 |
| Total placed cells | about 112,000 | 287,781 (4 x 55,418 + 66,109) | P1, T1 |
| Partition utilization | 53% routed | 46.2% placed, 48.1% after the tree | P2 |
| Die | near 1.5:1 | 355.2 um by 246.0 um, 1.44:1 | T2 |
| Estimator loop | at most 12 cycles | 12 by the stage table, not yet measured by script | |
| Routing, DRC, LVS, IR drop, power, hold at FF | see the specification | not run | |
| ECO revision at 888.9 ps | within 4% of cells | not started | |

Run S3 is `signoff run --only design,bench,coverage,mutants` at both levels on
commit `5d38cab`. The measured cell counts are about 2.5 times the plan's. The
level metrics of the lane back ends and the exact estimator and ring-scale
arithmetic at the top are most of it (`runs/sizing.rst`). `SLIP_STATES` is now
1, the accepted value nearest 112,000 cells. Runs P2 and T2 placed the present
RTL; P1 and T1 placed the trial RTL with `SLIP_STATES = 2`.

Open items are listed in `signoff/pending`, each with its figure.

## Using the repository

The sign-off command `signoff` (installed on the build machine) judges every
level; only its SIGNOFF PASS signs a level off. The flow needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the partition through global placement with its constraint,
macro, supply and floorplan checks, and `signoff run --early` on both levels.
It took 43 minutes on commit `ac5aa8e` from a fresh clone, most of it in
the mutant runs and the partition's synthesis and placement.

| Target | What it builds |
|---|---|
| `make partition-place` | partition through detailed placement |
| `make partition-abstract` | partition LEF and Liberty, one corner a session |
| `make top-place` | top through detailed placement with the placed partitions |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make cases` | the bench vectors from the reference model |
| `make ci` | the CI checks above |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the two register-file macros |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | self-checking bench, vectors, reset X-check |
| `flow/` | constraints by mode and level, flow settings and Tcl hooks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
