T5: the top through its tree and routing
========================================

T5 takes T3's placement of the top (``2d784a7``) through the tree step with
the three regional roots and on to routing, on the views of P3's routed
partition (``4677c56`` and later flow commits, ``e140523`` for the tree).
Times are ps at SS from the flow's own reports unless marked.

Clock tree
----------

Read back from the database after the tree step, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
   * - ``core_clk`` registers
     - 4,458, mean arrival 720.6 ps, 4,091 of them between 700 and 750 ps
   * - Earliest registers
     - 33 between 550 and 575 ps
   * - Partition clock pins
     - 499.6 to 536.4 ps, with 261.9 ps inside the partition 761 to 798 ps
   * - ``axi_clk`` registers
     - 201, mean 754.3 ps (29 delay buffers at the root)
   * - Clock gates' CLK
     - 360.5 ps (pilot unit) to 648.5 ps

The partitions' feeds were chosen 0.6 to 2.8 ps from their target by
estimate; measured after the repair and legalisation their flops sit 40 to
78 ps after the top's mean. The first attempt at the ``axi_clk`` chain sized
it from one buffer and overshot the mean by 280 ps, because that buffer also
unloaded the port's driver; the chain now grows in halving rounds.

Repair after the tree fixed hold with 4,190 buffers (at a 10 ps margin) and
left setup at -100.9 ps, TNS -556 ps, on 80 endpoints::

    final | 0 | 3305 | 452 | 17 | 330 | +0.1% | -96.205 | -6734.8 | -525.3 | 80 | u_pilot_unit/u_unit_gate/u_cell/ENA

The worst is the pilot unit's clock gate, whose clock comes 360 ps after the
root against the registers' 720, so its enable loses that difference. In T3's
tree step repair began at -691.8 ps and stalled at -124 ps with 1,165
endpoints.

Global routing
--------------

Pin access stopped global routing at first::

    [ERROR DRT-0073] No access point for u_partition_0/cfg_grid[0] (sdm_partition).

with 373 pins of ``u_partition_2`` reported off the routing grid. The
partition's pins stand on its own M5 tracks, and the four origins fell
between the top's tracks by 4 to 16 nm. The macro script now puts each
partition's origin on the top's M5 grid, and the same step runs before
global routing, so T5 went on from its tree with the partitions moved by
-0.008, +0.012, -0.016 and +0.004 um.

Two more global routes stopped. With ten congestion passes and
``-allow_congestion``, the first left 52 and the second 106 overflowing edges
(M2, M4 and M6 at x = 95 to 103 um, the mouth of the channel under the record
SRAM of polarization 0, and at the same place under the other), and the
flow's later incremental pass, which does not take that option, stopped on
them (GRT-0116). Each pass of the global router took 13 to 18 minutes. The
step before global routing now lowers the routing reserve from the
platform's 0.25 to 0.10 of every layer, which the 17.9% of tracks in use
leaves room for, and the repairs at global routing are skipped in this pass.

With the reserve at 0.10 the global route had no overflow after 123 s, with
14.95% of the tracks in use (M2 23.3%, M3 20.1%, M4 13.2%, M5 8.5%, M6 12.2%,
M7 0.9%).

Detailed routing
----------------

The first detailed route, with the flow's ten passes, took 26 minutes for its
first pass (16,279 violations) and was on course for over 30 minutes a pass
after that, which this stop had no room for. It was stopped and run again
from the same global route for two passes only (``DETAILED_ROUTE_END_ITERATION=1``
on the command line, 11 threads), 52 minutes in all::

    [INFO DRT-0199]   Number of violations = 16279.
    [INFO DRT-0199]   Number of violations = 2091.

The 2,091 faults are end-of-line keep-out (962), metal spacing (365),
recheck (339), end-of-line spacing (218), shorts (158) and cut spacing (49).
They lie in the band and the upper west column (y above 150 um), the densest
part of the top, and none at the partitions' pins. This database, filled and
streamed to GDS, is the top of the first full pass; a route with the full
ten passes is the next step.

S9: the whole sign-off run on T5
--------------------------------

S9 is ``signoff run signoff/kearney_sdm.toml --record`` on T5's GDS, with
P4's partition views and GDS (``3de556f`` for the flow, ``50f40c9`` for the
configuration). The checks that had finished when this stop was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, design, bench (15 of 15), macros, coverage,
       equiv, parasitics, crossings, corners, gate-level simulation (22 of 22)
     - pass
   * - size
     - 52,099 cells against 48,000, buffers and ties aside (open)
   * - structure
     - fail: ``s_axi_bresp``, ``s_axi_rresp`` constant and ``s_axi_awaddr``,
       ``s_axi_araddr`` bits 1:0 unread, as the interface specification
       defines them; now listed with that reason, not run again
   * - electrical
     - fail: clock slew up to 761 ps at SS at ``wire14956/A`` and
       ``wire14954/A``, 145 pins over 320 ps
   * - slack
     - fail: setup -199.5 ps at SS (``u_partition_1/stat_energy[11]`` into
       the estimator's ``window_energy``, 218 endpoints); hold -118.9 ps at FF
       (``sym_data[79]`` into ``u_partition_1``, 274 endpoints); output setup
       -131.0 ps (``u_partition_1/scan_out[3]``)

Later in the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - exceptions, constrained, sdc, power (4 of 4), mutants, rtl (7 of 7)
     - pass
   * - clocks
     - fail: clock slew 139.4 ps at TT on 38 pins (``closed_metrics_x``);
       port skew 46.39 ps against 46.38 at ``u_core_sync/first_stage``
   * - ir
     - fail: 4.06% on VDD at the record SRAM of polarization 1 and 9.95% on
       VSS at (105.6, 205.7) um, from the 270 bump points of each rail
   * - routing
     - fail: 30 of 33 items, the router's 2,091 faults by rule and layer
   * - lvs
     - fail: 89 shorts, from those faults
   * - drc
     - still running when this pass stopped; not judged

The worst paths all start or end at ``u_partition_1``. ``make clock-report``
on the two final databases reads its clock pin at 611.8 ps, against 449.2 to
487.9 ps for the other three, and the top's registers between 473.8 and
747.7 ps (mean 699.6 ps, 273.8 ps apart)::

    CLOCK core_clk registers 4458 insertion min 473.8 mean 699.6 max 747.7 skew 273.8 ps
    CLOCK axi_clk registers 201 insertion min 724.5 mean 730.4 max 734.8 skew 10.3 ps
    BLOCK u_partition_0 core_clk pin arrival 487.9 ps
    BLOCK u_partition_1 core_clk pin arrival 611.8 ps
    BLOCK u_partition_2 core_clk pin arrival 471.0 ps
    BLOCK u_partition_3 core_clk pin arrival 449.2 ps

The same report on the partition reads 4,330 registers between 255.2 and
315.7 ps (mean 270.4, skew 60.6 ps, as sign-off's). The partition feeds were
chosen by estimate after the tree (0.6 to 2.8 ps from their target); routed,
``u_partition_1``'s comes 124 to 163 ps later than the others, and the two
clock wires with 0.76 ns of slew are the next thing to trace.

The trace on T5's final database (sta at SS with its SPEF) found three causes:

* ``u_partition_1``'s feed was taken from a delay chain in the south strip
  (``delaybuf_35``, y = 11 um), and its last repeater stood at the
  partitions' north edge 195 um away, so the last wire ran round the
  partition with 543 ps of slew and 163 ps of delay. The other three feeds
  also started in the strip, with 190 to 213 ps of slew on their last wire.
* ``wire14956`` and ``wire14954`` are not clock buffers: they drive scan hops
  from the strip to the band (``band_lane_y[1]/SI``,
  ``u_output_bank/llr_data[207]/SI``). The stitcher cut the top's chains
  into strips from west to east, each running north to south across the
  partitions' row.
* The pilot unit's clock gate stood in the west column at 285 ps, with its
  212 registers spread over the column and the strip (594 to 713 ps, mean
  673 ps against 730 ps), so its enable, launched in the band, lost about
  360 ps.

T6: the top with the fixes
--------------------------

T6 is the top from its floorplan on P5's views (``FLOW_VARIANT`` base,
``PARTITION_VIEWS`` of P5, flow ``6e5c213`` to ``1453376``, eight threads),
with:

* partition feeds only from tree nets above the partitions' row;
* a delay chain ahead of any clock gate whose registers come 15 ps or more
  before their clock's mean, and ahead of any region root whose registers do;
* each SRAM's clock pins on a buffer of their own;
* scan chains along the band, the west column and the strip;
* the record SRAMs' own M5 straps, and a partition halo of 0.5 um in the grid;
* leaf clusters of 12 registers within 25 um.

On T5's placement the new order's longest SI net is 72 um (210 hops over 10
um buffered in T6). After the tree the regions stood within 15 ps of the mean
(column 34.0 ps and strip 13.5 ps after it, band 2.9 ps before it), so no
region chain was added; one gate chain was (polarization 0's fetch gate, 20.5
to -0.6 ps). The four partition feeds come from ``band_clock`` 2.8 to 42.3 ps
from their target by estimate (``u_partition_0`` 31.1, ``u_partition_3``
42.3). ``axi_clk`` took 29 delay buffers. Repair after the tree fixed hold
with 3,499 buffers (T5: 4,190) and left setup at -115.5 ps on 358 endpoints::

    final | 0 | 2567 | 184 | 6 | 144 | +0.0% | -115.524 | -8075.7 | -2567.5 | 358 | scan_out[15]

The worst classes, read on ``4_cts.odb`` with estimated parasitics:
``u_partition_3``'s scan chains to and from the west edge (-115.9 ps out,
-84.9 ps in, 340 um of wire each way, against the 40% port budget), the
estimators' ``gate_product`` multiply from ``closed_gate`` (-66.1 ps), the
pilot unit's gate enable (-65.9 ps; the gate is at 376 ps, still early for
the same reason, since its registers' mean is within 15 ps of the clock's),
and ``cfg_min_count`` into ``force_open`` (-61.2 ps). The placed loop stages
(ideal clocks) miss at edges 7 and 9 by 69.0 and 71.6 ps (T3: 59.2 and 48.8).

The flow's global route left 3 overflowing edges at the partitions' north
edge (y 204.06 to 204.63 um; 14.64% of the tracks used) and its worst setup
read -152.6 ps. The flow's later incremental pass, and then its antenna
repair, stopped on that overflow or left no routes to extract; the top now
leaves out that no-op pass and the antenna repair (the kit has no antenna
rules). The first detailed route, with the flow's ten passes, read 15,487
faults after its first pass (T5: 16,279) and took 40 minutes for it, and
twice that for the second, with the partition's sign-off and ECO running
beside it. It was stopped 85 minutes in, since ten passes could not end in
this session, and T6's route was run again with two passes, as T5's.

T7: T6's placement, the tree again on P6's views
------------------------------------------------

T7 reruns the top's tree and global route from T6's placement, on P6's
views (insertion 255.6 ps against P5's 273.6 ps) and with the top's new hook
that removes runs of eight or more rebuffer cells after the repair (14
threads, ``c95164f``). The partition feeds came 1.2 to 23.9 ps from their
targets by estimate (T6: 2.8 to 42.3 ps), ``u_partition_1`` and
``u_partition_2`` now from nets below ``band_clock``. The gate and region
chains were as in T6.

Repair after the tree left setup at -97.4 ps on 71 endpoints (T6: -115.5 ps
on 358) and fixed hold with 3,498 buffers; the new hook then removed one run
of nine rebuffer cells::

    final | 0 | 4164 | 547 | 20 | 467 | +0.1% | -97.411 | -6741.0 | -646.5 | 71 | scan_out[15]
    [INFO FLW-0942] Run of 9 rebuffer cells from rebuffer15489 removed

Its global route ended with 2 overflowing edges (14.56% of the tracks used)
and a worst setup of -168.0 ps (TNS -7,581 ps) in the flow's report, against
T6's -152.6 ps; the detailed route is the next step, from T7's
``5_1_grt.odb``.

The two overflowing edges are single gcells of no capacity at the
partitions' north edge (y = 204.06 um), on ``net9`` and ``net2301``
(``congestion.rpt``). The router faults of T5 lay in the same places: of
its 2,091, most are between y = 180 and 240 um, in the band over the
partitions' 307 north-edge pins each, and in the west column (x < 20 um).

T7's route, first try: the flow's ten passes at 14 threads from T7's
``5_1_grt.odb``. The first pass stood at 30% of its work after 6 minutes
(3,432 faults) and had not reached 40% after 50 minutes, at 20.8 GB; with
ten such passes the route could not end in this session, and it was
stopped. It was started again with two passes
(``DETAILED_ROUTE_END_ITERATION=1`` on make's command line, as T5), to give
the top's whole sign-off run a finished layout, however dirty. The first pass
took 19 minutes (16,164 faults) and the second 24 (2,202 faults); the route
took 2,730 s in all, 21.4 GB at its peak. Why the first try stalled is not
known; the scan shift simulation (one thread) ran beside it and not beside
the second.

T7 routed
---------

The two-pass route ended with 2,202 faults (the router's count), in the same
places as T5's: 1,985 at y >= 180 um, in the band over the partitions'
north-edge pins, 174 in the west column (x < 20 um) and 43 elsewhere
(``5_route_drc.rpt``)::

    1021 Lef58EolKeepOut    361 Metal Spacing    337 Recheck    231 Lef58SpacingEndOfLine
     191 Short               58 Lef58CutSpacingTable              3 Cut Short

Fill, the final report and the GDS then took 10 minutes. The flow's final
report reads setup at -150.4 ps (TNS -6,687 ps) at SS. ``make clock-report``
on the final databases, at SS::

    CLOCK core_clk registers 4458 insertion min 502.9 mean 700.2 max 788.8 skew 286.0 ps
    CLOCK axi_clk registers 201 insertion min 725.3 mean 729.3 max 734.4 skew 9.2 ps
    BLOCK u_partition_0 core_clk pin arrival 519.1 ps
    BLOCK u_partition_1 core_clk pin arrival 464.4 ps
    BLOCK u_partition_2 core_clk pin arrival 470.7 ps
    BLOCK u_partition_3 core_clk pin arrival 506.9 ps

The partitions' pins now lie within 54.7 ps of each other (T5: 611.8 ps for
``u_partition_1`` against 449.2 to 487.9 ps), and the feed of
``u_partition_1`` no longer runs from the south strip. With the partition's
own insertion of 260.3 to 288.1 ps (P6), its flops arrive about 725 to
807 ps, later than the top's mean of 700.2 ps: the feeds were balanced to the
views' insertion of 255.6 ps against a top mean that the routed tree set
later than its estimate.

The picture (``top_routed.png``) is ``make pictures`` on T7's routed
database, its cells before fill, drawn as the partition's.

S11: the whole sign-off run on T7
---------------------------------

S11 is ``signoff run signoff/kearney_sdm.toml --record`` on T7's GDS with
P6's partition views and GDS (flow as in T7, configuration at ``219c3a3``
and the pending rows as they stood). Its lines, as the tool printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, design (14), grid, bench (15 of 15), macros,
       structure, coverage, equiv, parasitics, corners, crossings,
       gate-level simulation (22 of 22), power, exceptions, constrained,
       sdc, mutants, rtl (7 of 7)
     - pass
   * - size
     - 52,099 cells against 48,000, buffers and ties aside (open)
   * - electrical
     - slew at SS: 184 pins over 320 ps, the worst
       ``g_polarization[0].u_broadcast/_2055_/Y`` at 563 ps; 45 pins at TT
       and 39 at FF (data nets of the broadcast and estimator units)
   * - slack
     - setup/func/SS: -150.4 ps,
       ``g_polarization[0].u_broadcast/fetch_index[1]`` to ``issue_step[1]``;
       186 of 10,281 endpoints. output_setup/func/SS: -76.8 ps,
       ``u_partition_2/scan_out[2]`` to ``scan_out[10]``, 3 endpoints.
       hold/func/SS: -61.3 ps, ``u_pilot_unit/metrics_y[2]`` to
       ``closed_metrics_y[4]/SI``, 142 endpoints; TT -34.3 ps; FF -29.0 ps,
       ``u_broadcast/form_framing[1]`` to ``fetched_framing[6]/SI``, 151
       endpoints. Shift mode: the same hold figures, setup met
   * - clocks
     - port skew at SS 87.9 ps against 46.4 (``input_lane_y[0]`` at
       612.2 ps, mean 700.2 ps), 18 of 520 port registers; 76.8 ps at TT,
       69.5 at FF. Clock slew at TT 132.2 ps against 60 on 21 pins
       (``u_broadcast/fetched_framing[0]/CLK``)
   * - ir
     - 2.28% on VDD at the record SRAM of polarization 1 and 1.88% on VSS
       at that of polarization 0, against 1.75% (S9: 4.06% and 9.95%)
   * - routing
     - 1,852 faults in 26 rule and layer classes: end-of-line keep-out on
       M2 792, metal spacing 349, end-of-line spacing on M2 171, shorts on
       M2 100, M3 63, M4 28
   * - lvs
     - 108 shorts, from those faults
   * - drc
     - on 180 of the die's 900 windows, 57 minutes: M4.S.2 48, M4.AUX.3
       ('M4 may not bend') 24, M4.S.1 22, V4.S.1-2-3 12, M5.S.2, M6.S.1 and
       V5.S.1-2-3 2 each, all in the band; 120,179 markers in 18 rules that
       stock blocks break too are not judged
   * - levels
     - fail: ``sdm_partition: no run of its own has judged this GDS``. The
       partition's GDS was written again at 00:19, after S10b had read it,
       by the flow's finish target that ``make partition-eco`` (X1) runs
       first; its hash no longer matches S10b's

The worst setup path spends 1.02 ns in 16 cells from the broadcast unit
through the estimator and back, one ``NAND2x1`` driving 21.1 fF at 342 ps of
slew; the slew misses are weak drivers of the broadcast and estimator units
on long routed nets. Both follow from the top's repairs at global route being
left out (the flow's incremental pass stopped on the allowed overflow, T6).
The hold misses are on scan-in paths between registers of the broadcast and
pilot units whose leaves the routed tree set apart; the port skew is the
input registers of the symbol ports, whose leaf arrives 88 ps before the
mean.

S11's verdict line::

    SIGNOFF FAIL kearney_sdm (not signed off): 20 passed; failed: levels; open: size, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 62 minutes, 57 of them in the DRC of 180 windows. ``levels`` is
listed in ``signoff/pending`` with its cause; it clears once the partition's
own whole run judges the GDS that the top reads.

T8: the new floorplan, placed
-----------------------------

T8 is the top on the plan's new floorplan (``dd48820``): a 5.94 um strip,
a 54.27 um band and a die of 355.212 um by 241.92 um, the scan pins up the
band's west edge, placement density 0.50, the repairs at global routing
back on, a tie cell for each constant partition pin, the M8 and M9 mesh every
10.8 um and M6 straps over the record SRAMs. It ran on views of P9 written
after P9's tree (the abstract blocked on M1 to M6 as the routed one is), 5
threads, with T7's RTL.

The band holds both polarizations over their own partitions (X over 0 and
1, Y over 2 and 3), with no unit in the strip but the pilot taps. Placed,
the loop stages at the top (``make loop-slack``, SS, before repair)::

    LOOP_STAGE 6 -25.3 g_polarization[0].u_estimator/window_energy[21]
    LOOP_STAGE 7 -40.5 g_polarization[1].u_estimator/gate_product[31]
    LOOP_STAGE 9 -58.1 g_polarization[0].u_estimator/u_reciprocal/reciprocal[8]
    LOOP_STAGE 12 455.3 u_partition_1/thr_valid

Edges 7 and 9 gained 28.5 and 13.5 ps on T6 from the roomier band but still
missed, which is the reason for the RTL change that rebalances the loop
(``73c5323``). On T8's floorplan the new RTL placed (T8L, same flow, its own
variant) at +11.7 ps on edge 7 and +41.7 ps on edge 9, with every edge from 7
to 12 met. T8's tree then showed the ``axi_clk`` delay chain ending 271.8 ps
past the ``core_clk`` mean with 39 buffers; the chain is now cut back when
it overshoots. T8 was stopped in its global route when its netlist was
synthesized again from the new RTL; it judged nothing further.

T9: the top on P9 with the rebalanced loop
------------------------------------------

T9 is the top from the netlist of ``73c5323`` on T8's floorplan, placed on
P9's post-tree views (the placement equals T8L's), then its tree and global
route on P9's final views (flow variant ``t9``, 6 threads; the ORFS steps run
one by one, since the new views would otherwise restart synthesis).

Tree (at SS, by estimate): mean register arrival 656.9 ps (T7 709.8), the
column and strip roots within 11.2 ps of it, partition feeds 5.7 to 31.4 ps
from their targets, the ``axi_clk`` chain 25 buffers and 3.5 ps short of the
mean. Repair after the tree left setup at -0.1 ps on 154 endpoints and fixed
hold with 4,160 buffers.

Global route: 28 constant partition pins got their own tie cells, and the
route ended with no overflow after six extra passes (15.62% of the tracks),
so the flow's repairs at global routing ran::

    Total          4384954        684941           15.62%             0 /  0 /  0
    final |       0 |     507 |      121 |      3 |    75 |    +0.0% |   -5.791 |    -6349.3 |       -5.8 |     28 | u_pilot_unit/u_unit_gate/u_cell/ENA
    worst slack max -6.47

The one miss left is the pilot unit's clock-gate enable. The loop stages
after the repair (``make loop-slack`` on ``5_1_grt.odb``, placement
parasitics)::

    LOOP_STAGE 6 94.7    LOOP_STAGE 7 107.2   LOOP_STAGE 8 136.0   LOOP_STAGE 9 93.9
    LOOP_STAGE 10 78.9   LOOP_STAGE 11 88.0   LOOP_STAGE 12 142.9 (u_partition_3/thr_energy[1])

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T9
   * - Band height, die
     - 40.3 um, 87,370 um²
     - 54.27 um, 85,933 um²
   * - Global route overflow
     - 2 edges, repairs skipped
     - none, repairs run
   * - Setup after global route (flow)
     - -168.0 ps
     - -6.47 ps, one endpoint
   * - Worst loop edge after repair
     - edge 9, -71.6 ps (placed, T6)
     - edge 10, +78.9 ps

T10: the top rebuilt on P10, stopped after its tree
---------------------------------------------------

T10 is the top built from the committed flow on P10, as ``make signoff``
builds it: placed on P10's post-tree views beside P10's route (5 threads),
then its tree and global route on P10's routed views (11 threads). Its
netlist and floorplan are T9's, but the placement is not: the early views are
now written by the flow (M1 to M6 blocked over the core, ``b599549``) where
T9's were patched by hand, and the global placement came out different. The
placed loop stages (``make loop-slack``, SS, before repair) are close to
T8L's::

    LOOP_STAGE 6 -18.3   LOOP_STAGE 7 19.7   LOOP_STAGE 8 121.9   LOOP_STAGE 9 41.4
    LOOP_STAGE 10 44.9   LOOP_STAGE 11 59.9  LOOP_STAGE 12 92.9

After the tree, the repair left setup at -143.7 ps and stopped hold repair
after 274 buffers with 2,350 endpoints inside the margin (T9: -0.1 ps, 4,160
buffers)::

    final |       0 |    1564 |       75 |     11 |    70 |    +0.0% | -143.730 |    -7105.1 |    -2613.6 |    641 | u_pilot_unit/u_unit_gate/u_cell/ENA
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 274 hold buffers.

The worst path is the enable of the pilot unit's clock gate. It starts at
``band_pilot``, which the placer left in the strip at (71.1, 5.4) um beside
its driver, runs up to the framing in the band at (123, 191) um, and back
down to the gate in the west column at (10.4, 112.6) um, 634 ps in all. The
gate's clock pin comes at 337.5 ps, since the gated tree below it spans the
column and the strip (212 registers from 547.7 to 657.3 ps, mean 617.0 ps,
against 657.6 ps for all ``core_clk`` registers, rising arrival without
derating)::

     710.4   band_pilot$_DFF_P_/CLK
     837.9   place15263/Y (BUFx10_ASAP7_75t_SL)     at (52.8, 5.7)
     932.6   wire15459/Y (BUFx16f_ASAP7_75t_SL)     at (11.8, 98.8)
    1068.0   place15262/Y (BUFx12f_ASAP7_75t_SL)    at (57.6, 239.5)
    1183.1   _1543_/Y (AND3x4_ASAP7_75t_SL)         in the band
    1344.3   u_pilot_unit/u_unit_gate/u_cell/ENA    required 1199.4, slack -144.9

The band stage exists to carry the strip's inputs up to the band in a cycle of
its own, and the placer is free to leave it at either end. The top's hook
after global placement (``global_place_post_top.tcl``) now moves every
``band_*`` register to the centroid of its loads before the scan chains are
ordered and the cells legalized. T10 was stopped in its global route, whose
repair sat at -147.4 ps on the same enable, and the top was placed again as
T11.

T11 and T12: the band stage at its loads
----------------------------------------

T11 placed the top again with the first version of the hook, which moved 94
``band_*`` registers to the centroid of their loads. ``band_pilot`` did not
move: timing-driven placement had already put buffers on its output beside
it, and those were its only loads. T11 was stopped in its tree. In T12 the
hook first removes the placement buffers on the band registers' outputs,
then moves each register with its inverters to the cells that they feed
(``87b5f84``). ``band_pilot`` now stands at (121.7, 190.6) um beside the
framing, and the clock-gate enable that bound T10 has +282.8 ps placed.

T12's placed loop stages are T10's within 4 ps (edge 6 at -17.0 ps, edges 7
to 12 from +20.1 to +120.1 ps). After the tree::

    final |       0 |    1408 |      232 |      2 |   163 |    +0.0% |  -33.612 |    -6523.0 |     -585.0 |     32 | u_pilot_unit/metrics_y\[14\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 4552 hold buffers.

Global route ended with no overflow (14.95% of the tracks), and the repairs
at global routing left setup at -19.4 ps on 52 endpoints, all in
``u_pilot_unit/metrics_y``, with hold met within its 15 ps margin::

    Total          4511612        674400           14.95%             0 /  0 /  0
    final |       0 |    1046 |      181 |      4 |   128 |    +0.0% |  -19.417 |    -6463.1 |     -293.8 |     52 | u_pilot_unit/metrics_y\[11\]$_DFFE_PP_/D

The loop stages after that repair (``make loop-slack`` on ``5_1_grt.odb``,
propagated clocks, placement parasitics) are all met, edge 6 the least::

    LOOP_STAGE 6 32.0    LOOP_STAGE 7 57.5    LOOP_STAGE 8 87.2    LOOP_STAGE 9 68.6
    LOOP_STAGE 10 68.2   LOOP_STAGE 11 64.4   LOOP_STAGE 12 76.1 (u_partition_1/thr_energy[1])

The ``metrics_y`` miss is of the same kind as T10's. The pilot unit's
datapath lies in the west column, but the placer pulled its output registers
and their last gates into the band beside the closed-interval registers that
they feed, so the last stage of the pilot metric crosses 130 um of the die
(from (11.8, 93.2) to (31.3, 232.5) and on to (144.3, 189.5) um). The
register-to-register hop into the band has a whole cycle and would carry
that wire instead. This is not yet fixed; T12 was routed as it stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10
     - T12
   * - Setup after the tree (flow)
     - -0.1 ps
     - -143.7 ps (pilot clock-gate enable)
     - -33.6 ps (``u_pilot_unit/metrics_y``)
   * - Hold buffers after the tree
     - 4,160
     - 274 (repair stopped)
     - 4,552
   * - Global route
     - no overflow, 15.62%
     - stopped in repair
     - no overflow, 14.95%
   * - Setup after global route (flow)
     - -6.47 ps, one endpoint
     -
     - -19.4 ps, 52 endpoints

T12 routed
----------

The router cleared T12 in five passes (15,329 -> 1,645 -> 710 -> 16 -> 0,
37 minutes at 11 threads, 22.1 GB at its peak), and fill, the final report
and the GDS took 8 minutes more. The flow's final report reads setup
+17.0 ps at SS. ``make check-targets`` on P10 and T12 passes every item:
utilization 53.0%, channels 4.02 um, aspect 1.468, SLVT 2.1% and 2.8%,
240,010 logic cells against 268,400, and the M7 corridors at 33.46% with
none of the top's 4,866 M7 shapes inside. ``make clock-report`` at SS::

    CLOCK core_clk registers 4754 insertion min 482.1 mean 608.4 max 648.9 skew 166.8 ps
    CLOCK axi_clk registers 201 insertion min 653.1 mean 668.2 max 689.0 skew 35.9 ps
    BLOCK u_partition_0 core_clk pin arrival 394.3 ps   (u_partition_1 360.3, _2 377.5, _3 381.9)

The partition's own insertion is 252.6 to 291.8 ps (P10), so its flops
arrive some 20 to 80 ps after the top's mean; sign-off's port-register
window (46 ps) is met.

S16Q and S16: sign-off on T12
-----------------------------

S16Q is ``signoff run signoff/kearney_sdm.toml --only
levels,placement,grid,size,slack,electrical,clocks,corners,parasitics,routing,lvs,ir,goals``
on T12 (10 minutes); the pending rows were then set from it and S16, the
whole run with ``--record``, started. Their lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T12
   * - levels, routing, clocks
     - pass (their rows in ``signoff/pending`` are gone)
   * - size, placement, grid, design, structure, equiv, bench (16 of 16),
       crossings, corners, coverage, gatesim (24 of 24), exceptions,
       constrained, sdc, rtl (7 of 7), mutants
     - pass
   * - slack
     - setup met at every corner, +17.0 ps at SS; hold -14.5 ps at SS on 8
       endpoints and -3.6 ps at TT on 2, ``u_pilot_unit/held_y[11]`` to
       ``input_lane_y[2]/SI``; shift hold -17.8 ps at SS on 13 endpoints,
       ``scan_en`` to ``u_axi_regs`` SE pins
   * - electrical
     - slew over 320 ps on 23 pins at SS, ``g_polarization[1].u_broadcast/_2315_/Y``
       the worst at 417.7 ps, and on 7 at FF (322.4 ps)
   * - parasitics
     - 24 of 77,294 loaded nets have no or partial parasitics at every
       corner: the nets of the tie cells of constant partition pins
   * - power, ir
     - did not run: ``the parasitics do not fit the layout (instance
       u_partition_2_rec_data\[58\]_tie:L not found)``
   * - lvs
     - 17 shorts, such as ``net17548`` to ``partition_llr_data[22]`` and
       ``[23]``
   * - drc
     - 1,006 markers in 6 rules on 180 windows, all at the partitions' north
       edge
   * - macros
     - ``lef/sdm_partition: 12 differences from the LEF that the layout
       was made with: the obstructions on M1 ... M5 and 7 more``

S16 took 31 minutes at ten jobs; the DRC of 180 windows found 1,006
markers in six rules, every one at y = 185.6 to 186.4 um along the
partitions' north edge (M4.S.1 554, M4.AUX.3 'M4 may not bend' 439,
V4.S.1-2-3 6, V3.S.2 5, M3.S.6 and V3.S.1 one each). Its verdict, with the
rows for macros and power added to ``signoff/pending`` after it had started::

    SIGNOFF FAIL kearney_sdm (not signed off): 21 passed; failed: macros, power; open: ir, drc, lvs, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Three causes stand behind the failures. The tie cells that the hook before
global routing gives each constant partition pin were named after the pin,
brackets and all (``u_partition_2_rec_data[58]_tie``), and such a flat name
does not survive the parasitics. S16N, a diagnostic run of ``--only
parasitics,ir`` on a copy of T12's database with those 24 cells and nets
renamed (variant ``t12n``), passes parasitics at every corner and measures
the drop::

    drop/VDD pass 1.6807 % (at most 1.75), 11.8 mV at g_polarization[1].u_record_memory/u_macro (270.348, 201.552)
    drop/VSS fail 4.1457 % (at most 1.75), 29 mV at g_polarization[0].u_record_memory/u_macro (98.836, 201.552)

The hook now names them without brackets (``4ac53ce``). The VSS drop at the
record SRAM of polarization 0 is a new open item of the top's grid.

Second, the top was placed, and so routed, on the partition's early abstract,
which the flow wrote with M1 to M6 blocked over the core only. The routed
partition's abstract blocks twelve layers (the implant layers and M1 to M6)
over the whole die, margins too. P10's own wires to its pins run in the
1.08 um margin above its core (2,106 wire points on M2 to M5), and T12's
pin-access wires run there too (``net17548`` on M4 and M5 at y = 186.44 to
186.54 um), where LVS finds the shorts that the top's router could not see.
The early abstract is now written equal to the routed one, byte for byte
(checked on P10's ``4_cts.odb``), and the top's tree step stops if the two
differ (``0be7b62``); on T12's folders that guard fails, as it must.

Third, the slew and hold misses are the repairs' leftovers after detailed
routing; no repair runs on the routed top yet.

T13: the top on the corrected abstract
--------------------------------------

T13 is the top built from synthesis (flow variant ``t13``, ``e61bbe6``,
8 threads to global route, 13 for the detailed route) on early views that
now equal the routed partition's abstract byte for byte, with the tie cells
of constant partition pins named without brackets. Its netlist and
floorplan are T12's; the placement differs, since the partition's
obstructions differ. After the tree, repair left setup at +1.1 ps and fixed
hold with 4,535 buffers; global route ended with no overflow (15.63% of the
tracks) and the repairs after it at +19.3 ps::

    final |       0 |    2437 |      131 |      3 |   131 |    +0.0% |    1.139 |    -6162.0 |        0.0 |    184 | u_pilot_unit/metrics_y\[12\]$_DFFE_PP_/D
    Total          4385049        685518           15.63%             0 /  0 /  0
    final |       0 |    1258 |      128 |      3 |    52 |    +0.0% |   19.337 |    -6332.2 |        0.0 |     30 | g_polarization\[0\].u_estimator/u_reciprocal/base\[2\]$_DFF_P_/D

Loop stages after that repair (propagated clocks, placement parasitics)::

    LOOP_STAGE 6 53.7    LOOP_STAGE 7 68.3    LOOP_STAGE 8 78.4    LOOP_STAGE 9 64.2
    LOOP_STAGE 10 60.9   LOOP_STAGE 11 94.2   LOOP_STAGE 12 88.6 (u_partition_3/thr_energy[1])

The router cleared T13 in five passes (14,974 -> 1,858 -> 953 -> 23 -> 0,
35 minutes at 13 threads), and the flow's final report reads setup +3.5 ps
at SS. S17Q, a quick sign-off of T13 (``--only`` the layout and timing
checks, variant ``t13``), was started on its GDS; what it reported before
this record was committed is below.

S17Q (``--only levels,placement,grid,size,macros,slack,electrical,clocks,corners,parasitics,routing,lvs,ir``,
13 jobs, 12 minutes) confirms both fixes: the macro check, parasitics at
every corner and LVS pass on T13 (each then fails only on its stale row in
``signoff/pending``), and routing and levels pass. Still open::

    fail slew/func/SS: 49 pins over; worst g_polarization[0].u_broadcast/_2910_/Y 0.428 ns (at most 0.32)
    fail hold/func/SS: -0.01255 ns (at least 0), u_pilot_unit/square_x_quadrature[10]$_DFF_P_/QN to input_lane_x[0]$_DFF_P_/SI; 7 of 10861 endpoints miss
    fail hold/func/FF: -0.003183 ns (at least 0), s_axi_wvalid to u_axi_regs/write_data_held$_SDFFE_PN0P_/D; 4 of 10861 endpoints miss
    fail slew/func/TT: 62.614 ps (at most 60), closed_gate[7]$_DFFE_PP_/CLK; 8 of 4955 pins over   (clocks)
    fail drop/VSS: 4.1447 % (at most 1.75), 29 mV at g_polarization[0].u_record_memory/u_macro (98.836, 201.552)

Setup passes at every corner. T13 is a trial variant; the pending rows still
describe T12, the base folder's top, and the next base build takes T13's
flow.

T13 read again: causes of its open items
----------------------------------------

Each open item of S17Q was traced on T13's own databases before the next
build.

The VSS drop is one SRAM's. In S17Q's drop map the record SRAM of
polarization 0 reads 29.0 mV on VSS, the SRAM of polarization 1 7.8 mV and
the worst other instance 11.2 mV, while both SRAMs read about 11 mV on VDD.
Counting the supply vias over each SRAM (``6_final.odb``) shows why: over
polarization 0 the M6 to M7 vias number 12 on VDD but one, and one partial
array, on VSS; over polarization 1, 11 and 12. The SRAMs were centred on the
channel between their two partitions, which puts polarization 0's on
x = 94.656 to 103.016 um; the grid's VSS strap on M7 runs at x = 94.084 to
94.628 um, 0.03 um west of the SRAM, and the SRAM grid's own M6 straps
start at 94.996 um, so they never cross it. The macro script now centres
each record SRAM on the free M7 gap between corridors nearest that middle,
where one VDD and one VSS strap of the grid run (91.22 and 264.02 um for the
two SRAMs); on the new floorplan (trial ``t14f``) each SRAM has 12 full
M6 to M7 via arrays on VDD and 12 on VSS.

The clock slew at TT is one leaf's. Read at TT on S17Q's parasitics, the
leaf ``clknet_3_2_0_close_clk`` reaches its eight ``closed_gate`` registers
at 62.6 ps; its buffer stands at (106, 200), east of the same SRAM, and its
registers at x = 87 to 89 um, west of it, 20.2 um from the buffer. The
``axi_clk`` leaf ``clknet_3_7__leaf_axi_clk_regs`` reads 59.7 ps, its buffer
61.0 um from its registers; no other leaf passes 47 ps. 27 leaves stand more
than 12 um from their registers; the other 25 read 8.8 to 31.4 ps, so
distance alone does not make the slew, and moving all of them would
unbalance the tree.
At SS the two slow leaves read 66.1 and 63.8 ps, the next 52.2 ps.

The slew and hold misses are left by the repairs at global routing, as
said under T12. Read with the flow's own extraction of T13's routed wires,
setup is +3.5 ps and hold -12.6 ps at the slow corner, the same as
sign-off's figures, and 49 pins are over the slew limit.

A repair after the detailed route (``flow/scripts/detail_route_post_top.tcl``,
the route step's POST_DETAIL_ROUTE_TCL) now works on the routed wires: it
moves the buffer of each clock leaf over 55 ps at the slow corner to its
registers' centroid, repairs slew and hold at both corners (8 ps margin),
places only new and changed cells, and routes their nets again. Two trials
on T13's ``5_2_route.odb`` set its order. With the extraction run in the
same session, the detailed router took every net as new: its first pass
stood at 560,892 violations at 20% (1.49 million at 90% in the first trial,
against 2,341 and 8,398 on T13's own first route). With the extraction in a
session of its own on a copy of the database, and a global route of its
own before any change, as the partition's ECO round does, the first pass
stood at 231 violations at 20%.

T13R, the second trial, found 56 slew violations at both corners and 31
hold endpoints, resized 39 cells and added 10 slew and 34 hold buffers,
moved the buffers of three clock leaves (``close_clk`` 20.2 um and
``axi_clk_regs`` 61.0 um as above, and a ``fetch_clk`` leaf of the broadcast
unit at 55.1 ps, 53.1 um), and routed 171 nets again. The router ended its
passes at 831, 294, 289, 1 and 0 violations (38 minutes at six threads,
beside another build). Extracted again, the flow reads::

    Routed repair, before: setup slow 3.5 ps, hold slow -12.6 ps, setup fast 232.5 ps, hold fast -2.9 ps; 49 slew and 0 capacitance violations
    Routed repair, after: setup slow 0.4 ps, hold slow 8.1 ps, setup fast 232.4 ps, hold fast 7.9 ps; 3 slew and 0 capacitance violations

The hold buffers cost 3.1 ps of setup on the worst path. Three slew
violations were left after the one pass, so the step repairs slew a second
time after the hold buffers (``d63dbff``). The trial's database was not
signed off; the base top built with the step is T14 (S18 below).

E2: a dry ECO round on T13 at 888.9 ps
--------------------------------------

``make eco-top ECO_DRY=1`` on T13 with S17Q's parasitics, three threads,
stops before routing and writes nothing. At 888.9 ps T13 misses setup on 10
endpoints, the worst ``u_axi_regs/cfg_grid[4]`` into ``u_partition_3``
(-33.9 ps), then the pilot unit's ``turn[0]`` to ``difference_y_quadrature``
(-31.4 ps). The round raised 11 long wires to M4 and up and then, with
sizing and Vt swaps only (extracted parasitics), reached -5.6 ps with 71
cells touched before it made no further progress; it stopped there, since
hold (-12.6 ps at SS on T13) needs buffers, which those parasitics do not
allow. The first dry run read +349.9 ps for the same database: the round
took the first path group's worst path, not the worst of all groups, which
the partition's single clock had hidden (fixed in ``23119c0``).

S18: make signoff from a fresh clone (P11 and T14)
--------------------------------------------------

S18 is ``make -j3 --output-sync=target signoff NUM_CORES=10`` in a fresh clone
with ``build/`` linked to an empty folder. It was started at ``23119c0``; the
clone was brought forward to ``0020df1`` before the top's route step read its
repair script (the commits between changed that script, the ECO
revision's make rows and ``signoff/pending`` only), and its summary names ``4acfbb8``, the clone's
commit when it ended, whose later changes touch only the repair's second
pass. A first start at ``59d8483`` stopped in the partition's floorplan::

    make[5]: *** No rule to make target 'build/sdm_partition/results/asap7/sdm_partition/base/2_1_floorplan.sdc', needed by 'build/sdm_partition/results/asap7/sdm_partition/base/2_floorplan.sdc'.  Stop.

The flow's own make shared the jobs of ``make -j3`` and looked for a side
file of the floorplan step before that step had ended; its calls now pass
``-j1`` (``23119c0``).

The partition, P11, came out with P10's netlist, abstract and slow view
byte for byte (the GDS differs in its time stamps), and its whole run gives
``SIGNOFF PASS sdm_partition: 29 passed`` with S15's figures (setup +3.8 ps,
hold +9.5 ps, 35.76 mW).

T14, the top, on the new floorplan (record SRAMs at x = 91.22 and
264.02 um): after its tree, setup -19.9 ps (``u_pilot_unit/metrics_y``) with
262 hold buffers; global route with no overflow (15.58% of the tracks), and
after the repairs there -6.0 ps on 98 endpoints with 674 hold buffers. The
detailed route took 25.8 minutes (14,586, 1,755, 1,020, 18 and 0
violations), then the repair on the routed wires 22.0 minutes::

    Routed repair, before: setup slow -4.6 ps, hold slow -12.2 ps, setup fast 238.6 ps, hold fast -7.1 ps; 56 slew and 0 capacitance violations
    clknet_2_0_0_strip_clock: clock slew 59.6 ps; clkbuf_2_0_0_strip_clock moved 32.0 um to its 6 registers
    clknet_3_2_0_close_clk: clock slew 56.9 ps; clkbuf_3_2_0_close_clk moved 11.6 um to its 9 registers
    Resized 32 instances. Inserted 7 buffers in 30 nets.            (slew)
    Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT              (setup, -4.6 to +1.3 ps)
    Inserted 97 hold buffers.
    Routed repair: 104 cells added, 37 resized or moved, 0 removed; 284 nets routed again
    Routed repair, after: setup slow -8.3 ps, hold slow 12.2 ps, setup fast 238.6 ps, hold fast 5.1 ps; 1 slew and 0 capacitance violations

The router cleared the repaired nets in six passes (1,585, 71, 28, 2, 2 and
0). The flow's -8.3 ps is on ``band_pilot``'s scan-enable pin, a path that
the flow times because it leaves ``scan_en`` free and that sign-off holds
still in functional mode; sign-off's worst functional path is +1.6 ps.

S18's whole run on T14::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place13687/Y 0.3277 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.076187 ns (at most 0.046375), u_pilot_unit/square_y_quadrature[14]$_DFF_P_/CLK at 0.5552, mean 0.6314; 34 of 520 port registers over
            fail port_skew/func/TT/core_clk: 0.061981 ns (at most 0.046375), input_lane_x[13]$_DFF_P_/CLK at 0.5452, mean 0.4832; 16 of 520 port registers over
            fail port_skew/func/FF/core_clk: 0.06397 ns (at most 0.046375), input_lane_x[13]$_DFF_P_/CLK at 0.4628, mean 0.3989; 16 of 520 port registers over
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       15 of 17 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
            fail hold_slack_ns: 0.005057, recorded as -0.017829 (within 0.0186)
    figures: bench_symbols_per_cycle=16 bench_steady_from_ns=224.58 bench_steady_to_ns=973.47 synth_cells=62328 die_area_um2=85933 core_area_um2=84648 cell_area_um2=9542.4 wire_length_um=3.9298e+05 power_mw=175.38 period_ns=0.9275 setup_slack_ns=0.001565 hold_slack_ns=0.005057 timed_endpoints=27774 exceptions=9 excepted_endpoints=8 max_delays_ns=0.4
    SIGNOFF FAIL kearney_sdm (not signed off): 27 passed; failed: clocks, electrical, record

The drop is 1.61% on VDD (at the record SRAM of polarization 1) and 1.60% on
VSS (at ``u_partition_0``), against 4.14% on VSS in S17Q. The clock slew at
TT now passes. The port-register skew in functional mode is new: T12 and
T13 met it. At SS the pilot unit's gated registers arrive 76 ps before the
port registers' mean; the tree step had left them 2.3 ps before its mean
(two delay buffers ahead of the pilot unit's clock gate). At TT and FF the
column's input registers, behind a chain of twelve BUFx12 delay buffers
that the tree builder put in to balance the column against the band, arrive
62 to 64 ps after the mean, and 19 ps after it at SS. Shift mode passes at
every corner. The repair's two moved leaves are the strip's and
``close_clk``, not the pilot unit's. Read with the flow's STA at SS on
T14's ``4_cts.odb`` (placement estimates) and on S18's final database and
parasitics, the clock arrives at ``u_pilot_unit/square_y_quadrature[14]``
at 689.7 and 504.6 ps, at ``input_lane_x[13]`` at 790.3 and 732.1 ps, and at
the band register ``g_polarization[0].u_broadcast/framing_word[5]`` at
727.8 and 637.0 ps: the pilot branch lost 185 ps between the tree's
estimate and the routed wires, the others 58 and 91. Two causes show in
the pilot's clock path. The tree's estimate put 38.7 fF on the pilot
tree's first net (``clkbuf_0_u_pilot_unit/unit_clk``, 56.3 ps) where the
routed net holds 2.3 fF (34.7 ps), and 12.8 fF on the next (102.1 ps)
where it holds 5.8 fF (27.0 ps). And the repairs at global routing, which
resized 2,075 cells, 1,949 of them to a faster threshold, swapped
``clkbuf_0_core_clk``, ``clkbuf_1_0_0_core_clk``, ``column_clock_root``,
``clkbuf_0_column_clock``, ``clkbuf_1_0__f_column_clock`` and the pilot
branch's delay buffers from LVT to SLVT (``4_cts.odb`` against
``5_1_grt.odb``), after the tree step had balanced the branch with them at
LVT. The next top holds the clock network out of those repairs and balances
the gated branches on better parasitics.

T14b: a second repair pass on T14
---------------------------------

T14b runs the repair's pass alone a second time on T14's ``5_2_route.odb``
(S18's clean build), through the flow's ``run`` target with a driver that
loads the database, sources ``flow/scripts/route_repair.tcl`` and calls its
pass. Three attempts, each on the same database:

- At ``cd0c7d4`` the slew repair after the hold step stopped the pass::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_axi_regs/_1429_/Y' and net 'cfg_pilot_shift\[2\]' at grid (4845, 146205): found route to 1 pins, expected 2

  Hold had needed no buffer, so that repair now runs only after new hold
  buffers, and a stop there is a warning (``4acfbb8``).
- At ``05f7c93`` the pass took setup from -8.3 to +1.6 ps in the flow's
  view with nine Vt swaps, resized one cell for slew, and routed 12 nets
  again; the router stopped in its second pass on a pin of a net that was
  not touched::

      [ERROR DRT-1231] Pin u_pilot_unit/difference_turn\[0\]$_DFF_P_/SI does not have access point

  The database still gave that pin an access point, so the retry found no
  net; it now reads the pins from the step's logs (``a632123``).
- At ``a632123`` the retry removed ``net17993``'s wires and routed again,
  but the router stayed at 290 faults through its last passes (287 metal
  spacing, 3 cut spacing), nearly all between clock nets
  (``clknet_0_g_polarization[0].u_estimator/leaving_clk``,
  ``delaynet_18_core_clk``, ``band_clock``) and their neighbours or the
  rails::

      Routed repair, pass 2, after: setup slow 2.6 ps, hold slow 12.5 ps, setup fast 239.1 ps, hold fast 5.2 ps; 1 slew and 0 capacitance violations

The slew pin stayed, and a layout with 290 router faults is not signed off,
so T14b was stopped in its final report and not judged. The pass's first
run, inside the route step, routed clean; why the second pass's router
breaks clock-net spacing is not yet known. The flow keeps one pass
(``7578d80``), and the loop stays for when it is.

T15G: the clock network held out of the repairs at global routing
------------------------------------------------------------------

T15G is T14's database after its tree (S18's clean build, copied into
variant ``t15g``) taken through global routing and its repairs at
``a2f7c0d``, whose hook marks the 679 cells that drive clock nets
do-not-touch first (``3d99cab``). Global route as T14's (no overflow,
15.58%); the repairs::

    [INFO FLW-0963] Clock network: 679 cells held out of the repairs after global routing
        final |       0 |    2068 |      131 |      2 |   109 |    +0.0% |   -6.012 |    -6386.6 |      -50.7 |     59 | u_pilot_unit/metrics_y\[11\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 2068 instances: 126 up, 0 up match, 0 down, 1942 VT
    [INFO RSZ-0032] Inserted 698 hold buffers.

Setup is as T14's (-6.0 ps, 59 endpoints against 98), with 698 hold buffers
against 674. The trunk and the pilot branch's buffers stay LVT, and the
clock arrivals read at SS with placement estimates on ``5_1_grt.odb`` stay
at their values after the tree (pilot register 689.7 ps, ``input_lane_x[13]``
790.3 ps, band register 727.8 ps), where T14's were 640.3, 755.6 and
720.3 ps. The swap thus made 49 ps of the pilot registers' 185 ps fall, 35
of the column's 58 and 7.5 of the band's 91; the rest, from the tree's
estimates to the routed wires (136, 23 and 83.5 ps), still separates the
pilot registers from the band's by about 52 ps and the column's by about
60 ps, over the 46.4 ps window. The gated branches need balancing on
parasitics nearer the routed ones; T15G was not routed.

