Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Times are ps at SS, 0.63 V, 100 C with 5% OCV, from the flow's own
reports unless the run is a sign-off run. Area is standard-cell area. The
records below the table give cause and fix where a run changed the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - Y0
     - partition, first RTL (before ``75eef75``)
     - synthesis
     -
     -
     -
     -
     -
     - 77,000 (Yosys, hierarchical)
   * - P0
     - partition, trial RTL (``f4f8c36``), ``SLIP_STATES`` 2
     - detailed placement
     - -70.9
     - -2,405
     -
     - not routed
     - not run
     -
   * - P1
     - partition, as P0
     - detailed placement
     - -22.2
     - -2,163
     - -8.7
     - not routed
     - not run
     - 55,418, 6,874 um2
   * - T1
     - top on P1's views, ``aa38021``
     - detailed placement
     - -262.5
     - -372,476
     - -44.8
     - not routed
     - not run
     - 66,109, 8,127 um2
   * - P2
     - partition, ``5d38cab``, ``SLIP_STATES`` 1
     - clock tree
     - -54.9 (placed -10.3)
     - -109.5 (placed -37.0)
     - +15.5
     - not routed
     - not run
     - 47,795 synthesized, 6,032 um2
   * - T2
     - top on P2's views, ``5d38cab``
     - detailed placement
     - -180.3
     - -28,259
     -
     - not routed
     - not run
     - 55,649 synthesized, 7,310 um2
   * - S2
     - both levels, ``de3be60``, ``SLIP_STATES`` 2
     - sign-off ``design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     - mutants: top 29/30 (19/20), partition 30/30 (19/20)
   * - S3
     - both levels, ``5d38cab``, ``SLIP_STATES`` 1
     - sign-off ``design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     - mutants: top 28/30 (19/20), partition 30/30 (19/20)
   * - S4
     - both levels, ``e3892b8``
     - sign-off ``coverage,mutants``
     -
     -
     -
     -
     -
     - mutants: top 28/30 (19/20), partition 30/30 (19/20)
   * - S5
     - top, ``20902a2`` (with ``config_midinterval``)
     - sign-off ``bench,mutants``
     -
     -
     -
     -
     -
     - 11 of 11 runs; mutants 28/30 (20/20)
   * - L1
     - top, ``57cbe73``
     - ``make loop-latency``
     -
     -
     -
     -
     -
     - loop 12 cycles in 215 of 215 intervals
   * - P3
     - partition, ``e3892b8``
     - GDS (router stopped after five passes)
     - -44.4 (flow, global route)
     - -5,027
     - +10.0 (flow, after repair)
     - none
     - 529 router violations
     - 48,141 synthesized, 7,301 um2 (48%)
   * - S6
     - partition, P3's GDS, ``9110b90``
     - sign-off ``--only`` logic, timing, layout
     - +1.6 (func, SS)
     -
     - -0.9 (func, FF)
     -
     - 528 router violations, 41 shorts, 30 DRC
     - IR 1.01%; fails: routing, DRC, LVS, IR, hold, clock slew, port buffers, unread inputs, rtl
   * - S7
     - partition, P3's GDS, ``4677c56``
     - sign-off, whole run (``--record``)
     - +1.6 (func, SS)
     -
     - -0.9 (func, FF)
     -
     - 528 router violations, 41 shorts, 30 DRC
     - SIGNOFF OPEN: 18 passed; open: rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical
   * - P4
     - partition, ``e3892b8`` RTL, flow ``e140523``
     - GDS (router stopped after ten passes)
     - -22.2 (flow, global route)
     - -869
     - +20.0 (flow, after repair)
     - none
     - 485 router violations, all at the lower SRAM's pins
     - 7,474 um2 (50%), 4,206 hold buffers
   * - P5
     - partition, as P4 with the SRAMs on their M4 tracks, flow ``b1fb0c0``
     - detailed routing (variant ``tracks``)
     - -5.9 (flow, global route)
     - -135
     - +20.0 (flow, after repair)
     - none
     - 1 router violation after five passes, none after six
     - 4,273 hold buffers
   * - S8
     - partition, P4's GDS, ``8337bc4``
     - sign-off, whole run (``--record``)
     - -5.7 (func, SS)
     -
     - +10.1 (func, FF)
     -
     - 484 router violations, 39 shorts, 27 DRC
     - SIGNOFF OPEN: 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks
   * - E1
     - top on P3's post-tree views, ``e3892b8``
     - clock tree, stopped in repair
     - -905.9 (start of repair after the tree)
     - -120,908
     -
     - not routed
     - not run
     -
   * - T4
     - top on P3's routed views, ``4677c56``
     - clock tree, read before repair
     -
     -
     - -254.8 (FF, before repair)
     - not routed
     - not run
     - gates of polarization 0 reached through the south strip, 490 to 522 ps against 292 to 329
   * - T5
     - top on P3's routed views, flow ``e140523`` to ``3de556f``
     - GDS (router stopped after two passes)
     - -100.9 (flow, after the tree's repair)
     - -556
     - +10.0 (flow, after repair)
     - none (reserve 0.10)
     - 2,091 router violations, in the band and west column
     - 67,491 placed cells; 4,190 hold buffers
   * - F1
     - top, ``4c210cc`` (band fence)
     - detailed placement, stopped
     -
     -
     -
     - not routed
     - not run
     - 25,494 placement buffers
   * - T3
     - top on P3's post-tree views, ``2d784a7``
     - clock tree
     - -117.6 (placed, ideal clocks)
     - -5,049
     -
     - not routed
     - not run
     - 55,451 synthesized, 71,246 um2 with partitions (83%)
   * - S9
     - top, T5's GDS with P4's views, ``50f40c9``
     - sign-off, whole run (``--record``), cut short in its DRC
     - -199.5 (func, SS)
     -
     - -118.9 (func, FF)
     -
     - 2,091 router violations, 89 LVS shorts; DRC not judged
     - fails: size, structure, electrical, slack, clocks, IR, routing, LVS
   * - P6
     - partition, flow ``6e5c213`` (SRAMs on their tracks, 2.7 um M5 straps, own SRAM clock buffers, gate delay chains)
     - GDS and views
     - -21.6 (flow, global route)
     - -624
     - +20.0 (flow, after repair)
     - none
     - none after nine passes
     - 56,340 cells, 7,458 um2 (49.4%), 4,277 hold buffers
   * - S10
     - partition, P6's GDS, ``1453376``
     - sign-off, whole run (``--record``)
     - +2.2 (func, SS)
     -
     - +12.6 (func, FF)
     -
     - none (DRC, LVS, routing)
     - SIGNOFF FAIL: 20 passed; failed only on five pending rows written for P4; open: rtl, clocks
   * - S10b
     - partition, P6's GDS, ``57acd04`` (those rows removed)
     - sign-off, whole run
     - +2.2 (func, SS)
     -
     - +12.6 (func, FF)
     -
     - none
     - SIGNOFF OPEN: 26 passed; open: rtl, clocks; IR 0.650% / 0.706%
   * - T6
     - top on P5's views, flow ``6e5c213`` to ``1453376``
     - global route (detailed route stopped)
     - -152.6 (flow, global route); -115.5 after the tree's repair
     - -2,708 (after the tree)
     - +10.0 (flow, after repair)
     - 3 edges at the partitions' north edge
     - 15,487 router violations after the first pass of a stopped route
     - 3,499 hold buffers; core_clk 565.8 to 747.1 ps (estimate)
   * - X1
     - partition ECO on P6, ``57acd04``
     - detailed route, stopped after one pass
     -
     -
     -
     -
     - 124 (every net re-routed)
     - one clock leaf split (8 of 9 registers)
   * - T7
     - top, T6's placement on P6's views, ``c95164f``
     - GDS (router stopped after two passes)
     - -97.4 (flow, after the tree's repair); -168.0 at global route; -150.4 final
     - -6,687 (final)
     - +10.0 (flow, after repair)
     - 2 edges
     - 2,202 router violations, 1,985 of them in the band
     - 3,498 hold buffers; 66,725 placed cells; core_clk 502.9 to 788.8 ps routed
   * - S11
     - top, T7's GDS with P6's views, ``219c3a3``
     - sign-off, whole run (``--record``)
     - -150.4 (func, SS)
     -
     - -61.3 (func, SS); -29.0 (func, FF)
     -
     - 1,852 routing faults, 108 LVS shorts; 112 DRC markers on 180 of 900 windows
     - SIGNOFF FAIL: 20 passed; failed: levels (the partition's GDS rewritten after S10b); open: size, electrical, slack, clocks, IR, routing, LVS, DRC
   * - P8
     - partition, RTL ``a79d529`` (record bank), synthesis with memories unwidened, tree with long leaves split
     - GDS
     - +16.1 (flow, final)
     - 0
     -
     - none
     - none after six passes
     - 7,489 um2 (50%)
   * - S12
     - partition, P8's GDS
     - sign-off, whole run (``--record``)
     - +13.1 (func, SS)
     -
     - +7.5
     -
     - none (DRC, LVS, routing)
     - SIGNOFF PASS: 27 passed; IR 0.602% / 0.640%; clock slew 51.8 ps at TT
   * - P9
     - partition, P8's RTL and flow, outline of 657 rows (``e30492e``)
     - GDS
     - -12.7 (flow, after global route repair)
     -
     - +20.0 (flow)
     - none
     - none after seven passes
     - 7,489 um2 (53%)
   * - S13
     - partition, P9's GDS
     - sign-off, whole run (``--record``)
     - +3.8 (func, SS)
     -
     - +9.5 (FF)
     -
     - none (DRC, LVS, routing)
     - SIGNOFF PASS: 28 passed; die 14,679 um2; IR 0.673%; clock slew 48.1 ps at TT
   * - T8
     - top, T7's RTL, new floorplan (``dd48820``) on P9's post-tree views
     - placement, tree (stopped in global route)
     - loop edges 7 and 9 at -40.5 and -58.1 (placed)
     -
     -
     -
     -
     -
   * - T8L
     - top, rebalanced loop RTL on T8's floorplan
     - placement
     - loop edges 7 to 12 met, edge 6 -20.5 (placed)
     -
     -
     -
     -
     -
   * - T9
     - top, RTL ``73c5323``, T8's floorplan, P9's views
     - global route
     - -6.47 (flow, after global route repair)
     - -6.47
     - met (flow)
     - none
     -
     -
   * - P10
     - partition, P9's RTL and flow (``b599549``), rebuilt on a new machine
     - GDS and views
     - +8.6 (flow, final report)
     -
     -
     - none
     - none after seven passes, as P9
     - 7,489 um2 (53%)
   * - S15
     - partition, P10's GDS
     - sign-off, whole run (``--record``)
     - +3.8 (func, SS)
     -
     - +9.5 (FF)
     -
     - none (DRC, LVS, routing)
     - SIGNOFF PASS: 28 passed; figures equal to S13's
   * - R1
     - partition, ECO revision at 888.9 ps, round 1 on P10's routed database
     - ECO round, routing repair, GDS; sign-off whole (``sdm_partition_eco.toml``, ``--record``)
     - +3.1 (func, SS; P10 at 888.9 ps: -10.5 on 42 endpoints)
     -
     - +9.1 (FF)
     -
     - none (DRC, LVS, routing)
     - SIGNOFF PASS: 29 passed; 13 cells touched of a cap of 2,173; IR 0.703%; 37.1 mW
   * - T10
     - top, RTL ``73c5323``, T8's floorplan, P10's views (``b599549``)
     - tree (stopped in global route)
     - -143.7 (flow, after the tree; pilot clock-gate enable)
     -
     - 274 buffers, repair stopped
     -
     -
     -
   * - T11
     - top, as T10 with the first band-stage hook
     - tree (stopped)
     -
     -
     -
     -
     -
     -
   * - T12
     - top, band-stage hook (``87b5f84``)
     - GDS
     - -19.4 after the repairs at global routing; +17.0 final (flow)
     -
     - met (flow)
     - none
     - none after five passes
     - 240,010 logic cells with P10 (``make check-targets``)
   * - S16Q, S16
     - top, T12's GDS, P10's views
     - sign-off, quick and whole (``--record``)
     - +17.0 (func, SS), met at every corner
     -
     - -14.5 (SS), -3.6 (TT); shift -17.8 (SS)
     -
     - routing clean; 17 LVS shorts
     - fail: parasitics, power, macros; open: slack, electrical, lvs, ir
   * - S16N
     - top, copy of T12 with the tie cells renamed (diagnostic)
     - sign-off ``parasitics,ir``
     -
     -
     -
     -
     -
     - parasitics pass; IR 1.68% VDD, 4.15% VSS
   * - T13
     - top, corrected early abstract and tie-cell names (``e61bbe6``), variant ``t13``
     - GDS
     - +19.3 after the repairs at global routing; +3.5 final (flow)
     -
     - met (flow)
     - none
     - none after five passes
     -
   * - S17Q
     - top, T13's GDS, P10's views
     - sign-off, quick (layout and timing checks)
     - +3.5 (func, SS), met at every corner
     -
     - -12.6 (SS), -3.9 (TT), -3.2 (FF)
     -
     - routing and LVS clean
     - macros, parasitics, LVS pass; open: slack, electrical, clock slew 62.6 ps at TT, IR 4.14% VSS
   * - T13R
     - top, repair after detailed routing on T13's ``5_2_route.odb`` (trial)
     - detailed route of the repaired nets
     - +3.5 before (flow extraction)
     -
     - -12.6 before (SS)
     -
     - 831 after the first pass (in-session extraction: 1.49 million)
     - 44 cells added, 42 changed, 3 clock leaf buffers moved
   * - E2
     - top, dry ECO round on T13 at 888.9 ps (variant ``trial13``)
     - ECO round, stopped before routing
     - -33.9 before, -5.6 after 71 cells (extracted parasitics, sizing and Vt only)
     -
     - -12.6 (SS) before; the round stops, since hold needs buffers
     -
     -
     - cap 3,032 of 75,802 standard cells
   * - P11
     - partition, rebuilt in S18 from a fresh clone (``23119c0``)
     - GDS
     - as P10
     -
     - as P10
     - none
     - none
     - P10's netlist, abstract and views byte for byte
   * - T14
     - top, SRAMs on an M7 strap pair and the repair on the routed wires (S18, flow at ``0020df1``)
     - GDS
     - -19.9 after the tree, -6.0 after the repairs at global routing; -4.6 routed, -8.3 after the repair (flow, on a scan-enable pin that sign-off holds still)
     - -50.9 (global route)
     - met after the repair (+12.2 SS, +5.1 FF, flow)
     - none
     - none after five passes, and after six for the repaired nets
     - 104 cells added and 37 changed by the repair
   * - S18
     - both levels, ``make signoff`` from a fresh clone (summary at ``4acfbb8``)
     - sign-off, whole, and the own checks
     - partition +3.8; top +1.6 (func, SS), met at every corner
     -
     - partition +9.5; top +5.1
     -
     - routing, DRC, LVS clean at both levels
     - partition SIGNOFF PASS (29); top SIGNOFF FAIL (27 passed; failed clocks, electrical, record); flat timing, scan, targets pass
   * - T14b
     - top, a second repair pass on T14's routed database (``a632123``)
     - detailed route of the repaired nets; stopped in the final report
     - +2.6 (flow)
     -
     - met (flow)
     -
     - 290 router faults, beside clock nets
     - 9 Vt swaps, 1 resized; the slew pin stays
   * - T15G
     - top, T14 after its tree with the clock network held out of the repairs at global routing (``a2f7c0d``, variant ``t15g``)
     - global route and its repairs
     - -6.0 (flow, 59 endpoints)
     - -50.7
     - met (flow)
     - none
     - not routed
     - clock trunk stays LVT; 698 hold buffers
   * - T14V
     - top, threshold steps of clock cells alone on T14's routed database, S18's parasitics (``e6edc3c``, a session of its own)
     - clock balance, nothing written
     -
     -
     -
     -
     -
     - 39 steps; port registers from -76.2 to 50.7 ps of the mean (FF), 16 left without a move
   * - T16G
     - top, T14 after its tree with the port registers' clock balance before global routing (``e6edc3c``, variant ``t16``)
     - global route; stopped in the flow's ``repair_design`` (EST-0104)
     -
     -
     -
     - none
     - not routed
     - 7 moves (3 delay buffers removed, 3 BUFx2 added, 1 Vt step): port registers from -65.7 to 16.5 ps of the mean
   * - T16
     - top, T14's tree, clock balance before global routing and on the routed wires (``3491d6d``, S18's clean tree)
     - GDS, whole sign-off run
     - +9.4 after the repairs at global routing; -8.2 routed, +4.4 after the repair (flow); +4.4 (sign-off, func SS)
     -
     - +2.3 (FF), met at every corner
     - none
     - none after seven passes, and after four for the repaired nets
     - SIGNOFF FAIL (26 passed; failed grid, ir, electrical, record); port registers within 31.2 ps of the mean (FF)
   * - E3
     - top, dry ECO round on T16 at 888.9 ps (round ``e3dry``)
     - ECO round, stopped in hold repair (RSZ-3009)
     - -33.1 before, -30.3 after 399 cells (extracted parasitics, sizing and Vt only)
     -
     - +11.2 (SS), +0.4 (FF) before
     -
     -
     - cap 3,045 of 76,139 standard cells
   * - T17
     - top, T16 again with the balance's buffers joined in the final stage and weak drivers upsized (``b9ea137``, final stage at ``fa6a557``)
     - GDS
     - +9.4 after the repairs at global routing; -8.2 routed, +4.1 after the repair (flow)
     -
     - +2.3 (FF), met (flow)
     - none
     - none after seven passes, and after six for the repaired nets
     - 24 drivers upsized; 0 slew violations (flow)
   * - S21
     - both levels, ``make signoff`` at ``fa6a557`` in S18's clean tree, ``--record`` (P11, T17)
     - sign-off, whole, and the own checks
     - partition +3.8; top +4.1 (func, SS), met at every corner; flat func SS -3.8
     -
     - partition +9.5; top +2.3
     -
     - routing, DRC, LVS clean at both levels
     - partition SIGNOFF PASS (28); top SIGNOFF PASS (29); flat timing fails (func SS setup); scan, targets, reset, loop pass
   * - R3
     - partition, ECO round ``eco1`` again on P11 at 888.9 ps (``2f4a73f``)
     - ECO round, GDS, views, sign-off whole
     - -11.5 before; +3.1 (ECO sign-off, func, SS)
     -
     - +9.1 (ECO sign-off, FF)
     -
     - clean
     - ``sdm_partition_eco`` SIGNOFF PASS (30 passed); the same 13 cells as R1
   * - T18
     - top, T14's tree with the partition boundary read from global routing (``2f4a73f``)
     - routed repair, stopped in its detailed route
     - -15.9 after the repairs at global routing; -29.8 routed, -17.0 after the repair's sizing
     -
     -
     - none
     - not finished
     - 51 slew violations fixed at global routing; 76 before the routed repair
   * - T19
     - top, T17's global route with the boundary read by the routed repair only (``8702f22``)
     - first detailed route; results lost when the machine was shut down
     -
     -
     -
     - none
     - not finished
     -
   * - T20
     - top, built in S22 from synthesis on S22's partition, the boundary read by the routed repair (``8702f22``)
     - GDS
     - +9.4 after the repairs at global routing; -20.2 routed, +5.9 after the repair (flow, with the boundary's margin)
     -
     - +2.3 (FF), met (flow)
     - none
     - none after seven passes, and after six for the repaired nets
     - 120 slew violations before the routed repair, 0 after
   * - S22
     - both levels, ``make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of ``8702f22`` (P11 again, T20)
     - sign-off, whole, and the own checks
     - partition +3.8; top +4.0 (func, SS), met at every corner; flat func SS -26.0
     -
     - partition +9.5; top +2.3
     -
     - routing, DRC, LVS clean at both levels
     - partition SIGNOFF PASS (28); top SIGNOFF PASS (29); flat timing fails (func SS setup, one pin at 336.2 ps); scan, targets, reset, loop pass
   * - T21
     - top, built in S23 from synthesis, partition inputs buffered to 100 ps in the routed repair, margin 25 ps (``0f70a2c``)
     - GDS
     - +9.4 after the repairs at global routing; -33.2 routed, -156.4 after the repair (flow, with the boundary's margin)
     -
     - +1.8 (FF), met (flow)
     - none
     - none
     - 308 buffers on 214 nets into partition inputs; 2 slew violations after the repair
   * - S23
     - both levels, ``make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="base eco"`` from a clean checkout of ``0f70a2c`` (P11 again, T21); stopped before the ECO revision's steps
     - sign-off, whole, and the own checks
     - partition +3.8; top -131.4 (func, SS); flat func SS -136.4
     -
     - partition +9.5; top +1.75
     -
     - routing, DRC, LVS clean at both levels
     - partition SIGNOFF PASS (28); top SIGNOFF FAIL (27 passed; slack, electrical: 2 pins over 320 ps); flat timing fails; scan, targets, reset, loop pass
   * - T22
     - top, T21's global route, drivers of partition inputs sized to 100 ps in the routed repair, margin 25 ps (``b4e27e0``), in S23's tree
     - sign-off, whole, and flat timing
     - -33.2 routed, +2.1 after the repair (flow); sign-off +3.6 (func, SS); flat func SS -3.9 (port budget)
     -
     - +1.9 (FF)
     - none
     - none after seven passes, and after six for the repaired nets
     - top SIGNOFF FAIL (29 passed; electrical: 5 pins over 320 ps on two resistive nets); flat timing fails (setup -3.9, 6 pins over)
   * - V3
     - ``make views REVISION=base NUM_CORES=4`` on S23's partition and T22, in S23's tree
     - hand-off views
     -
     -
     -
     -
     -
     - exit 0 in 313 s; both levels' folders written
   * - E4
     - top, dry ECO round on T22 at 888.9 ps with global-route parasitics (``e2d4b70``), in a tree of its own
     - ECO round, stopped in repair (RSZ-0074)
     - -33.9 before (extracted), -58.5 on global-route parasitics
     -
     - +11.2 (SS), +1.3 (FF) before
     -
     -
     - buffering by repair_timing not open to the top; failing paths start at weak partition pins
   * - E5
     - top, dry ECO round on T22 with Vt swaps on every failing path and buffers beside weak pins (``b20dab1``)
     - ECO round, dry
     - -33.9 before; -4.8 after (round's estimate)
     -
     - +1.3 (FF), unchanged
     -
     -
     - 439 cells (413 Vt swaps, 9 buffers), cap 3,049
   * - V4
     - partition slow view of P11 written again at 100 ps and 320 ps input edges; top T22 timed on each in sta at 927.5 ps
     - timing views, experiment beside the flow
     - top +3.6 (flow's view and 100 ps), -15.1 (320 ps)
     -
     -
     -
     -
     - setup values at the partition's inputs +30 ps (100 ps) and +62 ps (320 ps), median of 182 pins
   * - S25
     - both levels, both revisions: ``make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="base eco"`` from a clean checkout of ``e2d4b70``, brought forward to ``b20dab1`` for the ECO revision
     - sign-off, whole, and the own checks, both revisions
     - base: partition +3.8, top +4.0 (func, SS), flat -26.0; ECO: partition +3.1, top -2.7 (func, SS, one endpoint)
     -
     - base: partition +9.5, top +2.3; ECO: partition +9.1, top +1.8 (FF)
     -
     - routing, DRC, LVS clean at both levels of both revisions
     - base: SIGNOFF PASS at both levels, flat timing fails; ECO: partition SIGNOFF PASS (29), top SIGNOFF FAIL (slack only; 435 cells, 0.57%); scan, targets, reset, loop pass in both
   * - L2
     - ``make loop-slack`` on S25's ECO databases at 888.9 ps (estimates, propagated clocks), at ``e22dfb6``
     - loop stage slack
     - +3.2 (edge 6, top) and more; partition +19.2 (edge 4) and more
     -
     -
     -
     -
     - every stage met
   * - V5
     - ``make views-all NUM_CORES=4`` on S25's databases (base: as P11 and T20; ECO: rounds ``eco1``), at ``e22dfb6``
     - hand-off views, both revisions
     -
     -
     -
     -
     -
     - exit 0 in 639 s; four folders written; top ``llr_valid`` clock-to-output at 1.44 fF 900.6 / 564.3 ps (base, slow / fast), 901.4 / 565.0 ps (ECO)
   * - E6
     - top, second ECO round ``eco2`` on S25's ``eco1`` (trial, ``b20dab1``), in S25's tree
     - ECO round, GDS, sign-off whole
     - -2.7 before; -17.5 (ECO sign-off, func, SS, 21 endpoints)
     -
     - +0.6 (FF) before
     -
     - no router violation after the round
     - 4 cells (3 resized, 1 moved) on the pilot unit's paths; worse than ``eco1``
   * - E7
     - top, round ``eco3`` on S25's base databases with repeaters on long wires (trial, ``3d7d043``), in S25's tree
     - ECO round, GDS, sign-off whole
     - -1.2 in the round; -4.1 (ECO sign-off, func, SS, 4 endpoints)
     -
     - +0.7 (FF) in the round
     -
     - sign-off routing and DRC clean
     - 436 cells; ``stat_phase[9]``'s path met, a repair resize in the pilot unit lost 12 ps once routed; a first attempt stopped on hold (-25.2 at FF)
   * - E8
     - top, round ``eco4``: E7 without setup repair (trial)
     - ECO round, stopped while routing
     - -4.2 in the round (``window_phase[34]``, untouched wires)
     -
     - +0.7 (FF) in the round
     -
     -
     - 419 cells
   * - E9
     - top, round ``eco5``: setup repair to 2 ps (trial, ``0695249``)
     - ECO round, GDS, sign-off up to ``frozen``
     - -1.2 in the round; +1.5 (ECO sign-off, func, SS)
     -
     - +1.8 (FF)
     -
     - router clean after one DRT-1231 retry
     - 428 cells (0.56%); slack and 15 other checks pass, stopped before DRC
   * - S26
     - release run: ``make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` (both revisions) from a clean checkout of ``3d7d043``, brought forward to ``0695249`` before the ECO steps
     - both revisions to GDS, sign-off whole, own checks; 5 h 14 min
     - base: partition +3.8, top +4.0; ECO: partition +3.1, top +1.5 (func, SS); flat -26.0 / -48.5
     -
     - base +9.5 / +2.3, ECO +9.1 / +1.8 (FF)
     -
     - none at either level of either revision
     - base figures equal to S25's; ECO top 428 cells (0.56%); its sign-off failed only on the stale pending row for its slack
   * - S26b
     - S26's ECO top sign-off step again at ``c2bc575`` (that row removed), on S26's databases
     - sign-off whole
     - +1.5 (func, SS)
     -
     - +1.8 (FF)
     -
     - none
     - SIGNOFF PASS (30 passed): IR drop 1.67%, 182.1 mW, 0.56% of cells touched; ``make signoff-summary`` then fails only the two flat-timing steps
   * - V6
     - ``make views-all NUM_CORES=4`` in S26's tree after the run
     - hand-off views of both revisions
     -
     -
     -
     -
     -
     - both folders written, exit 0, 10 min 27 s
   * - S27
     - ``make -j3 --output-sync=target signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` (both revisions) from a clean checkout of ``77fc5b9`` (release 1.0 and flat timing's lines for the paths between the clocks), uninterrupted
     - both revisions to GDS, sign-off whole, own checks; 5 h 26 min
     - base: partition +3.8, top +4.0; ECO: partition +3.1, top +1.5 (func, SS); flat -26.0 / -48.5
     -
     - base +9.5 / +2.3, ECO +9.1 / +1.8 (FF)
     -
     - none at either level of either revision
     - SIGNOFF PASS at both levels of both revisions (28, 29, 29, 30 passed), every figure equal to S26's and S26b's, ``--record`` outputs unchanged; summary FAIL on the two flat-timing steps alone (2 of 26)
   * - S27c
     - ``flow/scripts/crossing_slack.tcl`` (the script of ``make crossing-slack``, ``80c6ed9``) in sta with the target's environment, at SS and FF, on S27's databases of both revisions; the crossing lines of S27's base flat-timing step, and ``flow/scripts/flat_timing.tcl`` (func, SS and FF) on S27's ECO databases while S27 ran
     - worst slack between ``axi_clk`` and ``core_clk`` each way, func, SS and FF
     - base, views: +10.4 (``axi_clk`` to ``core_clk``), +177.8 (back); flat: -26.0, +177.8; FF +382.6 / +387.5 and +472.8. ECO, views: +11.8, +140.4; flat: -48.5, +140.4; FF +358.1 / +362.2 and +435.9
     -
     - base, SS: +169.0 flat (+179.9 views) and +11.2; FF: +36.9 and +31.9. ECO, SS: +175.2 flat (+179.0 views) and +12.2; FF: +35.7 and +32.4
     -
     -
     - the clock pins' tolerance in the integration notes, Clocks
   * - C1
     - ``.ci/run`` in a fresh clone of ``a7700e1`` with an empty ``HOME``
     - CI
     -
     -
     -
     -
     -
     - exit 0 in 581 s

Records: ``sizing.rst`` (Y0 and the arithmetic that followed),
``placement.rst`` (P0, P1, T1), ``function.rst`` (S2 to S5),
``partition_route.rst`` (P3, S6, S7, P4, S8, P5, P6, S10, S10b, X1, P7, P8, S12, P9, S13, P10, S15), ``clock_tree.rst`` (E1, F1, T4 and the tree
trials), ``top_place.rst`` (T3), ``top_route.rst`` (T5, S9, T6, T7, S11, T8, T8L, T9, T10, T11, T12, S16Q, S16, S16N, T13, S17Q, T13R, E2, S18 with P11 and T14, T14b, T15G, T14V, T16G, T16, E3, T17, S21, T18, T19, S22 with T20, S23 with T21, T22, V4, S25), ``checks.rst`` (the own checks), ``eco_trial.rst`` and ``eco_partition.rst`` (the ECO revision's trial, rounds R1 and R3, and S25's partition round), ``eco_top.rst`` (E4, E5, S25's top round, L2, E6 to E9). V5 and V6 are the hand-off target's runs; S26 and S26b are the release run (``eco_top.rst`` for its top round); S27 repeats it uninterrupted, and S27c reads the paths between the clocks on its databases. L1 is ``make loop-latency``, whose monitor
follows each interval from its last beat at the pins to the load of its
threshold in all four partitions. C1 is the README's test command as ``.ci/run`` gives it, in a fresh clone
with an empty ``HOME``, timed by the shell around it; no other job ran
beside it but S22's first step (the partition to its tree and early views).
