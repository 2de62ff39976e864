P3: partition to routing
========================

P3 takes the partition of ``e3892b8`` (the back end's configuration registers
with enables instead of clock gates) from synthesis through routing in the
outline of ``76a5be8`` (81.76 um by 191.7 um). Times are ps at SS from the
flow's own reports, with the flow's constraints: ``scan_en`` free and, up to
the tree, still at the functional port budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Cells, area
   * - Synthesis
     -
     -
     - 48,141 cells, 6,621 um2
   * - Detailed placement
     - -59.4
     - -10,121
     - 6,993 um2, 46%
   * - Clock tree and repair
     - -34.4
     - -370
     - 7,133 um2, 47%; 1,641 hold buffers
   * - Global route and repair
     - -44.4
     - -5,027
     - 7,301 um2, 48%

The worst endpoint from placement on is the input clock gate's test enable::

    final |  0 | 621 | 39 | 19 | 10 | +0.2% | -34.424 | -71.8 | -370.2 | 2466 | u_input_gate/u_cell/SE

It is ``scan_en`` at the port budget racing the gate's early clock. Sign-off
holds ``scan_en`` low in functional mode, so the path is timed only in shift
mode at 10 ns. The flow now times ``scan_en`` from the clock edge in its own
view (``5163569``); P3's later stages still carried the old budget. Global
routing had no overflow and used M2 and M3 most (30.8% and 31.9%), M4 to M6
little (16.9% in all, 266,225 um of wire).

Detailed routing
----------------

The router came down from 11,904 violations after its first pass to 574 after
its fourth, and then stalled. After 43 passes 341 were left, and each pass
took up to 7 minutes. Every one of them lay at the pin edge of one
delay-buffer SRAM, at x = 72.3 um and y = 60 to 95 um (pass 40)::

    195 violation type: Lef58EolKeepOut
     36 violation type: Lef58SpacingEndOfLine
     32 violation type: Short
     20 violation type: Rect Only
     18 violation type: Metal Spacing
      9 violation type: Lef58CutSpacingTable
      7 violation type: Cut Short

The SRAM's 212 pins sit on M4 at a pitch of 0.144 um along its west edge, and
the router reaches them with short M5 stubs that break the end-of-line rules
against each other. The run was stopped, and the router now ends after its
fifth pass (``DETAILED_ROUTE_END_ITERATION = 5``) so that the pass reaches GDS
and sign-off with the violations counted. Room at the pin edge (a wider
keep-out in front of the pins, or the M5 straps kept off them) is the fix to
try at the next placement.

Routing in five passes and the first sign-off
---------------------------------------------

Routed again from the same global route with the router stopping after its
fifth pass, P3 ended with 529 violations (574, 545 and 529 after the last
three passes), filled, extracted and streamed to GDS. Its timing views, one
corner a session, give an insertion delay of 261.9 ps at SS (288.4 ps in the
post-tree view) and the same LEF as that view, byte for byte.

S6 is ``signoff run signoff/sdm_partition.toml --only`` in three groups on
this GDS (``9110b90``): logic, timing and layout. The timing group::

    setup_slack_func_SS_ns 0.0016    hold_slack_func_FF_ns -0.0009
    setup_slack_shift_SS_ns 4.2915   hold_slack_shift_FF_ns -0.0009
    clock_latency_ns 0.266  clock_skew_ns 0.0574  port_skew_ns 0.0388
    slack hold/func/FF: -0.00095 ns, rec_data[56] to
      u_record_bank/g_ring[7].ring_value[27]$_DFF_P_/D; 4 of 8822 endpoints miss
    clocks slew/func/TT: 69.638 ps (at most 60), u_interval_sum/stat_count[5]$_DFF_P_/CLK;
      9 of 4330 pins over
    electrical port_buffers: 4 ports meet logic with no buffer or pad between:
      scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Setup is met at every corner in both modes with sign-off's extraction; the
flow's -44.4 ps was the test-enable path that sign-off does not time in
functional mode. The logic group passed size, equivalence and crossings and
failed two checks::

    structure unread_input: 6 unread inputs not listed under [[allow]]:
      rec_data[58], rec_data[59], rec_data[60], rec_data[61], rec_data[62] and 1 more
    rtl registers: 312 of 4461 registers' next states differ from the RTL:
      g_back[0].u_lane.g_dimension[0].u_metrics.clipped_5[0][6], ...
      19 registers of the RTL have no partner, 17 of the final netlist have none

The register matching fails in the level metrics' ``clipped_5`` registers,
where synthesis merged and renamed bits; the netlist is proved equal to the
synthesized one (equiv). The layout group passed placement, macros, grid and
power (35.7 mW over the workload, 17.9 mW of it the two SRAMs' allowance) and
found no antenna rules in the kit. Every routing, DRC and LVS fault lies at
the same SRAM pin edge, x = 72.3 um::

    routing: router_violations 528; 41 shorts, e.g. u_delay_buffer/read_lower_data[59]
      to u_delay_buffer/read_lower_data[60] on M4 at 72.281 70.188 um
    drc: 30 violations (M5.S.2 24, M4.AUX.3 4, V4.S.1-2-3 2); stock blocks have none
    lvs shorts: 33 shorts, e.g. u_delay_buffer/net5726 to u_delay_buffer/u_lower/net7046
    ir drop/VDD: 1.011 % (at most 0.75), 7.08 mV at u_delay_buffer/u_upper/u_macro
    ir drop/VSS: 0.963 % (at most 0.75), 6.74 mV at the same SRAM

The drop peaks at the upper delay-buffer SRAM, whose 3.0 mW enters through
the M5 straps over its M4 supply bars; more M5 straps over the SRAMs (or a
wider strap there) is the fix to try with the pin-edge keep-out.

S7: the whole sign-off run on P3
--------------------------------

S7 is ``signoff run signoff/sdm_partition.toml --record``, whole, on the same
GDS (``4677c56``). Its last line::

    SIGNOFF OPEN sdm_partition (not signed off): 18 passed; open: rtl, structure,
      routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults, record

Every open check fails with the same items and figures as in S6. The groups
that S6 left out passed: bench (14 of 14), coverage, mutants, gate-level
simulation (22 of 22 items), power and the lock. Its figures are the first
rows of ``signoff.csv``.

Causes read from P3's floorplan for the next partition run
----------------------------------------------------------

The power grid of P3 was read back from its floorplan database. The core
grid's M5 straps were not cut over the SRAMs: a VDD and a VSS strap ran at
x = 71.5 to 71.8 um, half a micron west of the SRAMs' pin edge at 72.316 um,
along the whole pin column. The faults are between M5 stubs on neighbouring
pins (end-of-line and spacing) and between pins and the SRAM's own M4 bars;
none names a strap. The reading here, which P4 tests, is that the stubs had
no room to step apart: the strap pair holds the M5 tracks just west of the
pins, and rows began 2 um from the edge.
Over each SRAM only one strap pair crossed its M4 supply bars, with 44 M4-to-M5
and 6 M5-to-M6 vias a net on the lower SRAM: this is the drop of 1.01%.

Four changes went into the next run (P4), each from these reports:

- the SRAM grid draws its own M5 straps, 1.08 um apart, over each SRAM and joins
  them to the M6 straps. The core grid's straps then stop 2 um short of the
  SRAM, so none runs along the pin edge; the lower SRAM gets 294 M4-to-M5 and
  42 M5-to-M6 vias on VDD (read back from a floorplan made with the new script);
- rows stop 6 um (was 2) from the SRAMs' sides, which leaves the router room in
  front of the 207 pins;
- the hold margin of the flow goes from 10 to 20 ps (S6 missed by 0.95 ps);
- each ``scan_out`` port gets a buffer beside its pin from the stitching script.

A fifth, sizing each clock gate by its fan-out after the tree, was tried in
P4 and taken out: every clock gate there drives one BUFx12, the root of the
tree that the tree builder makes behind it, so the rule never applied.

P4: the partition with the SRAM straps and the wider gap
--------------------------------------------------------

P4 runs the same netlist as P3 from the floorplan on with the four changes
(flow at ``e140523``). The router went down much as P3's did and stopped at
its tenth pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Hold buffers after the tree
     - 1,641 (10 ps margin)
     - 4,206 (20 ps margin)
   * - Setup after global-route repair
     - -44.4 ps
     - -22.2 ps, 118 endpoints (``g_back_config`` prior registers)
   * - Global-route overflow
     - none
     - none (17.4% of the tracks used)
   * - Router violations after each pass
     - 11,904, 1,812, 1,274, 574, 545, 529 (stopped)
     - 12,426, 1,900, 1,328, 628, 589, 569, 528, 506, 490, 490, 485
   * - Detailed routing time
     - 51 min (five passes)
     - 72 min (ten passes, 14 min of it pin access)
   * - Area after routing
     - 7,301 um2, 48%
     - 7,474 um2, 50%
   * - Insertion delay at SS (view)
     - 261.9 ps
     - 271.0 ps

Every one of the 485 faults still lies at x = 70 to 75 um, y = 60 to 95 um: the
lower SRAM's pin edge, and none at the upper SRAM's. Read back from the
floorplan, the lower SRAM stood 24 nm off the partition's M4 track grid, half
a track, and the upper one on it. The stacking gap of four rows (1.08 um) puts
the second SRAM 34.68 um above the first, which is 722.5 M4 tracks. The
upper SRAM's pins were therefore reached on their tracks and the lower's
only by jogs, whose M5 stubs and M4 ends broke the spacing rules against each
other and against the SRAM's own M4 supply bars. P4 kept the wider gap and
the SRAM straps, and the macro script now moves each SRAM onto its pins'
tracks (P5).

S8: the whole sign-off run on P4
--------------------------------

S8 is ``signoff run signoff/sdm_partition.toml --record``, whole, on P4's GDS
(``8337bc4``)::

    SIGNOFF OPEN sdm_partition (not signed off): 20 passed; open: rtl, routing, ir,
      drc, lvs, slack, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - S7 (P3)
     - S8 (P4)
   * - Setup, func SS
     - +1.6 ps
     - -5.7 ps, 14 endpoints from ``sym_valid`` into ``g_back_config`` prior registers
   * - Hold, FF
     - -0.95 ps, 4 endpoints
     - +10.1 ps
   * - Clock insertion, skew, port skew
     - 266, 57.4, 38.8 ps
     - 270, 60.6, 45.4 ps
   * - Clock slew, TT
     - 69.6 ps, 9 pins
     - 103.6 ps, 8 pins (``g_back[3].u_lane/area_2``)
   * - Port buffers, unread inputs
     - fail
     - pass
   * - Static drop
     - 1.011% (VDD), 0.963% (VSS), at the upper SRAM
     - 1.065% (VDD) at a clock buffer beside the upper SRAM, VSS passes
   * - Router faults, shorts, DRC, LVS shorts
     - 528, 41, 30, 33
     - 484, 39, 27, 30
   * - Utilization
     - 47.9%
     - 49.5%
   * - Power over the workload
     - 35.7 mW
     - 35.9 mW

The SRAMs' own straps moved the drop's peak from the SRAM to the logic beside
it without lowering it, so the core grid itself is too sparse for 0.75%; its
M5 straps stand 5.4 um apart. The clock slew misses are at leaves of the
lane back ends and have not been traced further.

P5: the SRAMs on their tracks
-----------------------------

P5 is P4 with the lower SRAM moved 24 nm down onto the M4 tracks by the macro
script (``b1fb0c0``), run in a variant of its own (``FLOW_VARIANT=tracks``,
four threads) from the floorplan, so that P4's database stayed under S8. Its
router::

    P4: 12426  1900  1328  628  589  569 (after the fifth pass)
    P5: 10837  1147   682   14    1    1 (after the fifth pass)

The one fault left after the fifth pass is an M3 spacing between a signal and
VSS at (60.83, 111.78) um, away from both SRAMs; none lies at their pins. The
sixth pass ended with none::

    [INFO DRT-0199]   Number of violations = 0.

The hold repair after the tree took 4,273 buffers, as in P4. Sign-off's LVS on P5's GDS
(``signoff run signoff/sdm_partition.toml -D variant=tracks --only lvs,drc``)
found no short; its only failing item was the pending row for P4's shorts,
which does not apply to P5. Its DRC had not finished when this pass
stopped. The base flow now places the SRAMs this way.

``signoff run signoff/sdm_partition.toml -D variant=tracks --only ir,timing``
on P5 afterwards (``6e5c213``): setup +7.0 ps (SS), hold +10.3 ps (FF), static
drop within 0.75% on both rails, electrical, corners, exceptions and SDC
pass; clock slew at TT 73.5 ps on 9 pins (``u_interval_sum/stat_count``,
behind the interval-sum clock gate) against 60. The failing items of
``slack`` and ``ir`` were only the pending rows written for P4. A trace of
P5's tree at TT found the upper SRAM's clock pins, hung on a leaf net, at
94.7 ps.

P6: the base flow with the SRAMs on their tracks, denser straps and own SRAM clock buffers
------------------------------------------------------------------------------------------

P6 is ``make partition-abstract`` from synthesis (flow ``6e5c213``, seven
threads), the base variant: P5's SRAM alignment, M5 straps every 2.7 um in
place of 5.4 um, leaf clusters of at most 12 registers within 25 um, each
SRAM's clock pins on a buffer of their own, and a delay chain ahead of any
clock gate whose registers come early (one buffer, ahead of the input gate,
17.9 ps early before). After the tree and its repair the flow read -17.8 ps
of setup on 96 endpoints and +20.0 ps of hold with 4,277 hold buffers; at
global routing -21.6 ps, with no overflow (17.4% of the tracks). The router::

    11787  1492  997  25  12  8  7  7  0

ended with no fault after its ninth pass (1 h 28 min). Final: 56,340 cells,
7,458 um2, 49.4% of the core; the flow's final setup +5.2 ps. The views'
insertion delay at SS is 255.6 ps (P5: 273.6 ps).

S10 is ``signoff run signoff/sdm_partition.toml --record``, whole, on P6
(``1453376``)::

    SIGNOFF FAIL sdm_partition (not signed off): 20 passed; failed: routing, ir,
      drc, lvs, slack; open: rtl, clocks

Every failed item was a pending row written for P4 with nothing left to fail
under it: setup +2.2 ps (SS), hold +12.6 ps (FF), no router fault, no LVS
short, no DRC marker outside the classes that stock blocks break (the deck ran
on 36 of the die's 180 windows), static drop within 0.75%. Those rows were
removed. Open: the clock slew at TT, 83.8 ps on 7 pins of one leaf behind the
interval-sum clock gate, whose 11 sinks span 110 um from (43.8, 80.2) to
(49.5, 189.8) um, against 60; and the RTL register match, where synthesis
merged the level metrics' 312 equal ``clipped_5`` registers (the final
netlist is proved equal to the synthesized one). Power over the workload
35.7 mW.

With those rows removed, the same run without ``--record`` (S10b,
``57acd04``) ended::

    SIGNOFF OPEN sdm_partition (not signed off): 26 passed; open: rtl, clocks

Its static drop is 0.650% on VDD (at the upper SRAM's new clock buffer,
72.7, 131.0 um) and 0.706% on VSS, against 0.75%. ``make clock-report`` on P6
reads 4,330 registers between 260.3 and 288.1 ps at SS (mean 270.5 ps, skew
27.8 ps; P4: 60.6 ps).

X1: an ECO to split the long clock leaf
------------------------------------------

``make partition-eco`` (``flow/scripts/eco_clock_leaves.tcl``) reads P6's
routed database before its final report, finds clock leaves whose registers
span more than 60 um, and moves the group beyond the widest gap to a new
BUFx12 at its centroid, fed from the input of the leaf's own driver. On P6 it
found the one leaf and moved 8 of its 9 registers (the tree builder's dummy
load stays)::

    ECO clknet_2_3_0_u_interval_sum\/sum_clk: 8 of 9 registers to eco_clock_leaf_0, fed from clknet_0_u_interval_sum\/sum_clk

The new buffer was placed with every other cell locked (0.2 um of
displacement), but the detailed route that followed routed every net again:
the incremental global route had given each net a guide. After its first
pass it had 124 faults, and each pass took 15 to 20 minutes on four threads,
so it was stopped; the partition stays P6 as signed off in S10. The next
attempt keeps the untouched nets' wires, as the ECO notes for this kit
describe (destroy only the touched nets' wires and route those).


X1's first step, the flow's finish target, wrote P6's GDS again (00:19, after
S10b had read it), so its hash no longer matched S10b's, and the top's
whole run S11 failed ``levels`` on it (``runs/top_route.rst``).

The RTL register check: three trials
------------------------------------

S10b's ``rtl`` check failed 312 of 4,459 registers. Read from its
``points.txt`` and the synthesized netlist, they are two faults:

- 192 in the level metrics' ``clipped_5`` and ``excess_6`` (eight lanes and
  dimensions). Yosys takes each unpacked array as a memory, widens it, and
  maps it to one register: ``clipped_5``'s five 10-bit words became
  ``clipped_5[0]`` with its 42 remaining bits numbered 0 to 41, so the
  names pair the wrong bits.
- 120, each lane's ``u_combine.llrs``, behind ``u_record_bank``'s
  ``held[6]`` of both banks, which the check lists as having no partner.
  That bit loads a constant 1 (state 0 is always present) on a gated clock,
  and synthesis removes the register, so from a start state with it at 0 the
  RTL and the netlist part.

Each trial is a synthesis of P6's RTL and ``signoff run --only rtl`` on its
``1_synth.odb`` (a configuration outside the project that names those files),
or on P6 itself:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers failed
     - What stood
   * - RTL read with ``--no-implicit-memories``
     - 240 of 4,333
     - the arrays get flat names (``clipped_5[0]`` to ``[45]``), which pair
       with nothing; ``decision`` fails too. Area 6,621 -> 6,731 um2
   * - P6 with ``[[retimed]]`` listing the two arrays
     - 240 of 4,302
     - the ``decision`` registers behind them and the ``llrs`` fail; not
       kept
   * - memories not widened (``memory -nomap -nowiden``,
       ``flow/scripts/synth_keep_names.tcl``)
     - 120 of 4,462
     - the arrays keep the RTL's names (``clipped_5[word][bit]``); the
       ``llrs`` behind ``held[6]`` remain. Area 6,657 um2, the same 4,335
       flops

The third is the partition's synthesis from ``160db3b``. ``held[6]`` needs
the RTL to keep state 0's constant present bit out of the register, an RTL
change that this report is the reason for; it is not yet made.

P7: P6's placement, the tree again with long leaves split
---------------------------------------------------------

P7 takes P6's synthesis and placement (copied, the same flow for those
stages) and runs the tree step again with the hook that splits clock leaves
over 60 um (``flow/scripts/clock_leaf_split.tcl``, ``f679dca``), then routes
at 14 threads. The split found the one leaf of X1::

    [INFO FLW-0943] clknet_2_3_0_u_interval_sum\/sum_clk: 8 of 9 registers to clock_leaf_split_0, fed from clknet_0_u_interval_sum\/sum_clk

Repair after the tree ended as P6's (setup -17.8 ps in the flow's view with
its 40 ps margin, hold met with 4,279 buffers).

P7 was stopped in its detailed route's second pass (11,756 faults after the
first): with the record bank change (``a79d529``) and the unwidened synthesis,
a trial synthesis passed the RTL check (``--only rtl``, 6 of 6 items), so the
partition's next run starts from synthesis with all three changes.

P8: the partition from synthesis with the three changes
-------------------------------------------------------

P8 is the partition's flow from synthesis at ``a79d529`` (14 threads): the
record bank's constant bit, synthesis with memories left unwidened, and the
tree hook's leaf split.

P8 routed with no fault after six passes (12,468 -> 1,466 -> 902 -> 31 -> 2
-> 0, 43.5 minutes at 14 threads); design area 7,489 um2, 50% utilization.
The tree hook split the interval-sum leaf (8 of its 10 registers to a new
buffer). The flow's final report reads setup +16.1 ps at SS.

S12: the whole sign-off run on P8
---------------------------------

S12 is ``signoff run signoff/sdm_partition.toml -D variant=p8 --record`` on
P8's GDS, with the rows for ``rtl`` and ``clocks`` taken out of
``signoff/pending`` before it (configuration at ``89190f0``). It took 14
minutes::

    SIGNOFF PASS sdm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +13.1 ps at SS (``sym_valid`` into
``g_back_config[0].prior_setting[11]``), hold +7.5 ps, output setup
+52.4 ps; clock slew 51.8 ps at TT (60 allowed), port skew 14.2 ps at SS
(46.4 allowed); static drop 0.602% on VDD and 0.640% on VSS (0.75%);
45,367 cells, buffers and ties aside (48,525 synthesized); 35.7 mW over the
workload; ``rtl`` 6 of 6, gate-level simulation 22 of 22, routing, DRC
and LVS clean.

The partition is signed off as P8 (flow variant ``p8``, the flow of
``a79d529``). The top still stands on P6's views and GDS (T7, S11); its next
run takes P8's.

At 08:21 a mistaken ``make`` with no target (its default, ``all``) ran the
partition's stale stages in ``base``: P6's synthesis, floorplan and first
placement steps there were written again with the present flow before it was
stopped, and the top's netlist synthesis was started and stopped. P6's
routed files in ``base`` (``6_final``, its views and GDS), which S10b and
S11 read, were not touched; ``base`` is to be rebuilt from P8's flow.

P9: the partition at 53%
------------------------

P9 is ``make partition-abstract`` at ``e30492e`` (10 threads): P8's flow on
the outline that the plan derives from P8's routed area, 657 rows instead of
702 at the same width (81.756 um by 179.55 um). Synthesis is P8's, the same
netlist to the byte.

Placed, the loop stages of the partition have -1.5 ps or more before repair
(edge 3 the least; ``make loop-slack`` on ``3_place.odb``). The flow's repair
after the tree and at global routing ended at -15.8 and -12.7 ps on the same
``sym_valid`` paths into ``g_back_config[0].prior_setting`` that bind in P8.
The router needed seven passes (12,386 -> 1,764 -> 994 -> 39 -> 4 -> 4 -> 0,
63 minutes at 10 threads beside the top's runs)::

    Design area 7489 um^2 53% utilization.

The partition's abstract now blocks the die's whole width, since
``write_abstract_lef`` leaves the core's 1.08 um margins open and the
partition's router may use them.

S13: the whole sign-off run on P9
---------------------------------

S13 is ``signoff run signoff/sdm_partition.toml --record`` into
``build/signoff/sdm_partition``, where the top's ``levels`` check looks, on
P9's GDS in ``base`` (configuration at ``e30492e``, 22 minutes)::

    SIGNOFF PASS sdm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (S12)
     - P9 (S13)
   * - Die
     - 15,673 um²
     - 14,679 um² (goal 14,700)
   * - Utilization
     - 49.6%
     - 53.0%
   * - Setup at SS
     - +13.1 ps
     - +3.8 ps
   * - Hold, worst corner
     - +7.5 ps
     - +9.5 ps (FF)
   * - Clock slew at TT, port skew at SS
     - 51.8 ps, 14.2 ps
     - 48.1 ps, 22.9 ps
   * - Static drop
     - 0.602% / 0.640%
     - 0.673% (limit 0.75%)
   * - Power over the workload
     - 35.7 mW
     - 35.8 mW

The smaller core costs setup margin on the ``sym_valid`` fan-out, whose
input budget is 60% of the period, and the drop rises with the current
density, both within their limits. The partition is signed off as P9, and
the top reads its views and GDS from ``base``.

P10 and S15: the partition rebuilt on a new machine
---------------------------------------------------

The build folder did not survive a change of machine, so the partition was
built again from the committed flow at ``b599549``, as ``make signoff``
builds it: ``make partition-early-views`` and ``make partition-abstract``
at 10 threads. P10 is P9's flow and RTL, and it gave P9's layout. Synthesis
has the same 48,525 cells, and the router went through the same seven
passes with the same fault counts (12,386 -> 1,764 -> 994 -> 39 -> 4 -> 4
-> 0), in 29 minutes. Synthesis to GDS and views took 65 minutes.

S15 is ``signoff run signoff/sdm_partition.toml --record -j 4`` on P10's GDS
(20 minutes)::

    SIGNOFF PASS sdm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal S13's: setup +3.762 ps at SS, hold +9.549 ps, die
14,679 um², 35.761 mW over the workload. The top reads P10's views and GDS
from here on.
