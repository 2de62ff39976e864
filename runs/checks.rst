Own checks
==========

These are the project's own checks, the ones that the sign-off command does
not make. Each is run by make and fails once on a damaged input, which CI also
runs. This pass ran them on the databases that exist: the partition after
global routing (P3) and the top after placement (T3). The routed figures wait
for routed levels.

Targets
-------

``check_targets.tcl`` on P3's ``5_1_grt.odb`` and T3's ``3_place.odb``::

    TARGET partition_utilization FAIL 48.4% 50.0-56.0% (7300.6 um2 over 15086.6 um2 of core;
      outside the window; not routed, so not the routed figure)
    TARGET channel_width PASS 4.00um <=12.0um (partitions 4, channels 3)
    TARGET slvt_share_partition PASS 2.3% <=32.0% (1178 of 51617 cells)
    TARGET slvt_share_top PASS 0.0% <=32.0% (6 of 61939 cells)
    TARGET total_placed_cells FAIL 268407 <=123200 (4 x 51617 + 61939, 2.40 of 112000)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um;
      3912 M7 shapes, 0 in corridors)

Utilization is judged on the routed partition; before routing the check
fails on purpose. The corridors pass at this die width only: they are
reserved in whole 10.8 um periods, and a die 120 um wide would get 33.0%. The
corridor count of shapes covers the top's straps and pins; its routed signal
wires wait for T3's routing. On a damaged copy (core halved, every other cell
made SLVT, a partition moved 10 um, corridors removed and a wire put in one)
every item judged fails.

Estimator loop
--------------

L1 (``make loop-latency``, ``57cbe73``) counts, for every interval of the
``workload`` and ``gaps`` runs, the edges from the one that takes its last beat
at the pins to the one that loads its threshold in the last of the four
partitions::

    LOOP distribution cycles 12 intervals 215
    LOOP max 12 limit 12
    LOOP PASS

With the limit at 11 the check fails (exit 1). A copy of the RTL with one
more register before ``thr_valid`` measured 13 in every interval. The
placed slack of each loop stage is in ``top_place.rst``.

Scan shift
----------

``tests/scan_shift.py`` traces each chain from ``scan_in`` to ``scan_out``
through SI and QN and shifts a random sequence through all of them in Icarus.
On P3's database after the tree (53,686 cells) all four chains pass, with
lengths 1,083, 1,082, 1,083 and 1,082 flops; the trace runs through the clock
tree, port and hold buffers. On the CI placement it first found every
``scan_out`` driven twice, by the stitched chain and by the port's old tie
and buffer, which the stitch now removes. A copy with a disconnected QN, two
swapped SI pins and one SE tied low fails all four chains.

``make scan-shift-top`` on T3's placed top and P3's routed partition (flat,
549,759 cells with fill, ``ac272bd``) passed every chain: the 16 partition
chains of 1,082 or 1,083 flops through their ports, the two top chains on
``core_clk`` of 2,229 flops each, and the ``axi_clk`` chain of 201. It took 29
minutes in Icarus::

    CHAIN scan_in[15] length 1082 PASS
    CHAIN scan_in[16] length 2229 PASS
    CHAIN scan_in[17] length 2229 PASS
    CHAIN scan_in[18] length 201 PASS
    scan shift: 19 passed, 0 failed

``make scan-shift-top`` on T6 after its tree and repair (``4_cts.odb``, the
chains' final order) with P6's routed partition (flat, 560,446 cells,
``1453376``) passed 18 of 19 chains and failed one::

    TRACE scan_in[17]: stops after 2143 flops at u_pilot_unit/square_y_in_phase[9]$_DFF_P_/QN
    CHAIN scan_in[16] length 2229 PASS
    CHAIN scan_in[17] length 2143 FAIL
    CHAIN scan_in[18] length 201 PASS
    scan shift: 18 passed, 1 failed

The trace follows a chain through at most 16 buffers and inverters between
two flops. Read from the netlist, ``square_y_in_phase[9]``'s QN reaches the
next flop's SI (``square_y_in_phase[11]``) through 41 BUFx2 cells in series,
``rebuffer15117`` to ``rebuffer15157``, which the setup repair after the tree
strung on that side branch of a critical net (184 rebuffer cells in all, and
this the only run of ten or more). The chain is connected, but such a run is
a repair fault of its own, and the check stays as it is: this is a listed
miss until the repair leaves no such run.

The top's hook after the tree now removes any run of eight or more rebuffer
cells (``flow/scripts/cts_post_top.tcl``). Run on T6's ``4_cts.odb`` alone it
removed this run and no other; the path's setup slack went from 39.2 to
773.7 ps and its hold slack from 665.4 to 46.0 ps, with the worst setup slack
unchanged (-115.9 ps).

``make scan-shift-top`` on T7 after its tree and repair (``4_cts.odb``, with
that hook run inside the flow; ``c95164f``) with P6's routed partition passed
every chain; chain 17 now traces through all its flops with no run over the
limit::

    TRACE scan_in[17] -> scan_out[17]: 2229 flops, 2229 inversions (0 inverters), 1171 buffers, clock core_clk
    CHAIN scan_in[16] length 2229 PASS
    CHAIN scan_in[17] length 2229 PASS
    CHAIN scan_in[18] length 201 PASS
    scan shift: 19 passed, 0 failed

Flat timing
-----------

``flow/scripts/flat_timing.tcl`` links the top's final netlist with the
partition's, reads each level's extracted SPEF from its sign-off run (T5 from
S9, P4 from S8, one SPEF for each partition copy) and times the whole in sta.
It was run with the settings of ``make flat-timing``, the corners side by
side, on ``8bd8e2c``::

    FLAT func SS setup -214.5 hold -68.8 FAIL
    FLAT func FF setup -0.1 hold -94.7 FAIL

The worst setup path at SS starts at ``scan_in[12]`` and ends in
``u_partition_3``; the next ones run from ``u_partition_1`` into the
estimator, as sign-off found on the top alone. The shift-mode runs were
stopped for memory while S9 and P5 ran, and were made afterwards on the same
inputs (``6e5c213``, the same script)::

    FLAT shift SS setup 351.4 hold -68.8 FAIL
    FLAT shift FF setup 374.3 hold -94.7 FAIL

Shift setup has over 350 ps to spare at 10 ns; the hold misses are the same
paths as in the functional mode, since both modes clock the same tree. The bad
case (2 ns of setup uncertainty) fails as it must::

    FLAT func SS setup -2186.6 hold -68.8 FAIL

On the routed levels of this pass, P6 (SPEF from S10b) and T7 (SPEF from
S11), ``make flat-timing`` at ``219c3a3``::

    FLAT func SS setup -150.4 hold -61.3 FAIL
    FLAT func FF setup 49.8 hold -39.4 FAIL
    FLAT shift SS setup 344.0 hold -61.3 FAIL
    FLAT shift FF setup 370.4 hold -39.4 FAIL

At SS the worst paths are the top's own, with the figures of S11 (setup
-150.4 ps in the broadcast unit, hold -61.3 ps on a scan-in path of the pilot
unit). At FF the worst hold path crosses the partition's edge, which the
top's sign-off, reading the partition's Liberty view, does not show: from
``u_axi_regs/prior_1[1]`` (``axi_clk``, clock at 380.1 ps) to
``u_partition_0/g_back_config[0].prior_setting[1]`` (``core_clk``, clock at
549.4 ps), -39.4 ps against S11's -29.0 ps at FF. The configuration registers
that ``axi_clk`` clocks are balanced to the top's mean, and the partitions'
flops come 170 ps later at FF.

The first attempt read no standard-cell Liberty at all: the make recipe
expanded the corner's library list before the shell loop set the corner, and
every cell became a black box. The check reported it as not run, and the
recipe is fixed.

Targets on the routed levels
----------------------------

``make check-targets`` on P4's and T5's final databases (``50f40c9``)::

    TARGET partition_utilization FAIL 49.5% 50.0-56.0% (7474.1 um2 over 15086.6 um2 of core; outside the window)
    TARGET channel_width PASS 4.02um <=12.0um (partitions 4, channels 3)
    TARGET slvt_share_partition PASS 2.5% <=32.0% (1358 of 54167 cells)
    TARGET slvt_share_top PASS 4.1% <=32.0% (2793 of 67491 cells)
    TARGET total_placed_cells FAIL 284159 <=123200 (4 x 54167 + 67491, 2.54 of 112000)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um; 4178 M7 shapes, 0 in corridors)

The routed top keeps every M7 wire and strap out of the reserved corridors
(DR-12). The partition stands below its utilization window, which the
outline recomputed in the plan corrects, and the total cell count is 2.5
times the plan's.

The same check on P6's final database and T6's global-route database
(``57acd04``; T6 is not detail-routed, so its M7 shapes are the straps and
the global router's guides are not counted)::

    TARGET partition_utilization FAIL 49.4% 50.0-56.0% (7457.6 um2 over 15086.6 um2 of core; outside the window)
    TARGET channel_width PASS 4.02um <=12.0um (partitions 4, channels 3)
    TARGET slvt_share_partition PASS 2.3% <=32.0% (1222 of 54005 cells)
    TARGET slvt_share_top PASS 3.6% <=32.0% (2409 of 66358 cells)
    TARGET total_placed_cells FAIL 282378 <=123200 (4 x 54005 + 66358, 2.52 of 112000)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um; 4039 M7 shapes, 0 in corridors)

``make check-targets`` on P6's and T7's final databases (``219c3a3``)::

    TARGET partition_utilization FAIL 49.4% 50.0-56.0% (7457.6 um2 over 15086.6 um2 of core; outside the window)
    TARGET channel_width PASS 4.02um <=12.0um (partitions 4, channels 3)
    TARGET slvt_share_partition PASS 2.3% <=32.0% (1222 of 54005 cells)
    TARGET slvt_share_top PASS 5.2% <=32.0% (3471 of 66725 cells)
    TARGET total_placed_cells FAIL 282745 <=123200 (4 x 54005 + 66725, 2.52 of 112000)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um; 4399 M7 shapes, 0 in corridors)

T7's routed M7 wires and straps stay out of the corridors (DR-12).

On P10 and T12
--------------

The own checks on the rebuilt partition (P10) and the routed top (T12), the
base revision's present databases.

``make check-targets`` on both ``6_final.odb``::

    TARGET partition_utilization PASS 53.0% 50.0-56.0% (7488.6 um2 over 14119.5 um2 of core)
    TARGET channel_width PASS 4.02um <=12.0um (partitions 4, channels 3)
    TARGET aspect_ratio PASS 1.468 1.35-1.65 (355.212 um by 241.920 um)
    TARGET slvt_share_partition PASS 2.1% <=32.0% (1162 of 54337 cells)
    TARGET slvt_share_top PASS 2.8% <=32.0% (2171 of 76224 cells)
    TARGET total_placed_cells PASS 240010 <=268400 (4 x 45311 + 58766, 0.98 of the planned 244000; 293572 placed in all)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um; 4866 M7 shapes, 0 in corridors)
    TARGETS PASSED

The four-state reset check and the loop latency, on the RTL of ``73c5323``
(``make signoff-reset-xcheck signoff-loop-latency``)::

    RESET XCHECK PASS   (717 cycles checked, 0 with an unknown control output)
    LOOP distribution cycles 12 intervals 215
    LOOP PASS

Scan shift on the final netlists: the partition's four chains pass in
simulation (lengths 1,082 and 1,083). The top's netlist, with the partitions
inside (668,514 cells), traces all 19 chains and shifts through every one in
simulation (16 partition chains, two of 2,377 flops and the ``axi_clk``
chain of 201)::

    CHAIN scan_in[16] length 2377 PASS
    CHAIN scan_in[17] length 2377 PASS
    CHAIN scan_in[18] length 201 PASS
    scan shift: 19 passed, 0 failed

Flat timing of both levels from S15's and S16's netlists and parasitics
(``make flat-timing``)::

    FLAT func SS setup -32.2 hold -14.5 FAIL
    FLAT func FF setup 147.0 hold 0.5 PASS
    FLAT shift SS setup 330.1 hold -14.5 FAIL
    FLAT shift FF setup 364.4 hold 0.5 PASS

The hold figure is S16's (``u_pilot_unit/held_y[11]`` to
``input_lane_y[2]/SI``). The setup misses are flat only. The worst runs from
the top's ``scan_in[15]`` into ``u_partition_3``, whose first hold buffer
inside the partition takes 271.7 ps, to
``g_back[3].u_lane/g_dimension[1].u_metrics/present_5[0]/SI``; the next
(-6.0 ps) is the loop's edge 12, from
``g_polarization[1].u_estimator/threshold_shift[1]`` to
``u_partition_3/g_threshold[1].threshold_value[7]``, which meets setup with
the partition's timing view (S16's worst setup is +17.0 ps) and misses flat.

In S18 (P11 and T14)
--------------------

The own checks as steps of ``make signoff`` from a fresh clone (S18, see
``runs/top_route.rst``), on P11 and T14. ``make check-targets`` on both
``6_final.odb``::

    TARGET partition_utilization PASS 53.0% 50.0-56.0% (7488.6 um2 over 14119.5 um2 of core)
    TARGET channel_width PASS 4.02um <=12.0um (partitions 4, channels 3)
    TARGET aspect_ratio PASS 1.468 1.35-1.65 (355.212 um by 241.920 um)
    TARGET slvt_share_partition PASS 2.1% <=32.0% (1162 of 54337 cells)
    TARGET slvt_share_top PASS 4.2% <=32.0% (3176 of 76095 cells)
    TARGET total_placed_cells PASS 239999 <=268400 (4 x 45311 + 58755, 0.98 of the planned 244000; 293443 placed in all)
    TARGET m7_corridors PASS 33.46% >=33.3% (33 corridors, 118.85 um of 355.21 um; 4846 M7 shapes, 0 in corridors)
    TARGETS PASSED

Flat timing from S18's netlists and parasitics (``make flat-timing``)::

    FLAT func SS setup 0.2 hold 12.2 PASS
    FLAT func FF setup 209.5 hold 5.1 PASS
    FLAT shift SS setup 336.3 hold 12.2 PASS
    FLAT shift FF setup 366.9 hold 5.1 PASS

Flat setup at SS is +0.2 ps, against sign-off's +1.6 ps on the partition's
views; hold is +5.1 ps at FF both ways. The scan-in path into
``u_partition_3`` that missed by 32.2 ps flat on T12 no longer binds; T13's
flat setup at SS was already +2.1 ps (hold -12.6 ps), read on S17Q's
parasitics.

Scan shift: the partition's four chains and the top's 19 pass in
simulation of the final netlists (``scan shift: 4 passed, 0 failed`` and
``scan shift: 19 passed, 0 failed``, chain lengths as on T12). The reset
X-check and the loop latency pass as before (``LOOP max 12 limit 12``).

``make clock-report`` (a report, no verdict)::

    CLOCK core_clk registers 4330 insertion min 252.6 mean 268.9 max 291.8 skew 39.2 ps
    CLOCK core_clk registers 4754 insertion min 528.7 mean 631.4 max 696.8 skew 168.1 ps
    CLOCK axi_clk registers 201 insertion min 673.9 mean 679.4 max 686.7 skew 12.8 ps
    BLOCK u_partition_0 core_clk pin arrival 432.6 ps
    BLOCK u_partition_1 core_clk pin arrival 398.7 ps
    BLOCK u_partition_2 core_clk pin arrival 381.4 ps
    BLOCK u_partition_3 core_clk pin arrival 397.2 ps

``make loop-slack`` with the top's routed ``6_final.odb`` (the partition's
stages on its placed database, as before; the script times any database
with placement estimates of its wires and ideal clocks)::

    LOOP_STAGE 6 95.7 g_polarization[0].u_estimator/window_energy[25]$_SDFFE_PN0P_/D
    LOOP_STAGE 7 96.0 g_polarization[1].u_estimator/u_reciprocal/base[8]$_DFF_P_/D
    LOOP_STAGE 8 131.2 g_polarization[0].u_estimator/u_reciprocal/quotient_generate[1]$_DFF_P_/D
    LOOP_STAGE 9 96.5 g_polarization[1].u_estimator/gate_mantissa[9]$_DFF_P_/D
    LOOP_STAGE 10 79.1 g_polarization[1].u_estimator/threshold_rows[50]$_DFF_P_/D
    LOOP_STAGE 11 81.6 g_polarization[1].u_estimator/threshold_product[28]$_DFFE_PP_/D
    LOOP_STAGE 12 148.8 u_partition_0/thr_energy[1]
    LOOP SLACK: worst 79.1 ps at edge 10

In S21 (P11 and T17)
--------------------

The own checks as steps of ``make signoff`` at ``fa6a557`` in S18's clean tree (S21, see
``top_route.rst``). Summary, ``build/signoff/summary.txt``::

    make signoff at fa6a557-dirty, 2026-12-22 05:56 UTC
    PASS base partition-early: exit 0, 0 s
    PASS base partition-build: exit 0, 152 s
    PASS base partition-run: exit 0, 582 s
    PASS base top-place: exit 0, 28 s
    PASS base top-build: exit 0, 408 s
    PASS base top-run: exit 0, 1832 s
    FAIL base flat-timing: exit 2, 645 s
    PASS base scan-partition: exit 0, 135 s
    PASS base scan-top: exit 0, 1504 s
    PASS base targets: exit 0, 20 s
    REPORT base clock-report: exit 0, 96 s
    PASS base reset-xcheck: exit 0, 40 s
    PASS base loop-latency: exit 0, 0 s
    SIGNOFF SUMMARY FAIL: 1 of 13 steps failed or did not run

Flat timing from S21's netlists and parasitics (``make flat-timing``)::

    FLAT func SS setup -3.8 hold 11.0 FAIL
    FLAT func FF setup 205.9 hold 2.3 PASS
    FLAT shift SS setup 336.3 hold 11.0 PASS
    FLAT shift FF setup 366.9 hold 2.3 PASS

The functional miss at SS is one path from the AXI registers' configuration
word into partition 3: ``u_axi_regs/cfg_grid[1]`` (``axi_clk``, clocked at
729.9 ps) through ``place13633`` to ``place13630`` on the top (``place13632``,
a BUFx2, takes 159.8 ps) and the partition's input buffers to
``u_partition_3/grid_slice[5]`` (``core_clk``, 586.8 ps), -3.8 ps. The top's
own sign-off run, which times the partition by its slow view, reads setup
met (+4.1 ps). It is open in ``signoff/pending``.
