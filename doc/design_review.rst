Design review
=============

The plan was reviewed twice before design work, by readers who had the
requirements and the plan and nothing else. Each row below is a fault that
the reviewers showed with a concrete case, the change made to the plan, and
the test or run that covers it.

Every bench run and model test named below passes on the present RTL (runs
S4 and S5 in ``runs/function.rst``, and S13F for the top after the loop's
rebalance). For DR-10 the bench measures the loop at 12 cycles for all 215
intervals of the ``workload`` and ``gaps`` runs (run L1, and again on the
rebalanced RTL), and the partition's loop stages have -1.5 ps or more of
placed slack at SS before repair (run P9, edge 3 the least). On the top, the
first allocation missed at edges 7 and 9 by 69.0 and 71.6 ps placed (T6) and
still by 40.5 and 58.1 ps on the new floorplan (T8), so the stages were
rebalanced at 12 cycles (FR-3). On T9 every top edge from 6 to 12 has
+78.9 ps or more after the tree and the repair at global routing, and on
T12, timed with the tree's propagated clocks, +32.0 ps or more; on T14's
routed database (S18) ``make loop-slack`` reads +79.1 ps or more, with
placement estimates and ideal clocks. For
DR-11 the partition is rebuilt from P8's routed area on 657 rows and stands
at 53.0% routed (run P9, S13, and its rebuilds P10, S15 and P11, S18). For
DR-12 ``make check-targets`` on the routed top (run T14, S18) finds the
reserved M7 share at 33.46% and none of its 4,846 M7 shapes in a corridor.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slip states compared on per-dimension minima alone. With S = 1,
       flat priors, y = (0.8, -6.9), no slip at weight 0 and a quarter
       turn at weight 4, the I sign bit's LLR saturated with the wrong
       sign, where exact 2-D max-log gives a magnitude of 3.2.
     - high
     - Each per-bit minimum gets the other dimension's minimum over all 8
       levels before the state weight is added.
     - Model test against exact 2-D max-log at 1 to 4 states; bench run
       ``slips``.
   * - DR-2
     - A ring-scale unit making one scale a cycle needs 9 cycles for an
       8-cycle interval and falls behind at full rate.
     - high
     - Two ring scales a cycle, nine in five cycles.
     - Bench run ``workload`` (over 100 intervals at full rate) and the
       assertion that a record's scales are written before its broadcast.
   * - DR-3
     - A 17-interval wait read interval k before the window that ends at
       k+15 was complete.
     - high
     - The wait is 192 beats (24 intervals), the record is sent one
       interval ahead, and 200 of the 256 buffer words are in use.
     - Same assertion as DR-2, bench run ``workload`` from the first LLR
       after reset.
   * - DR-4
     - A record loaded while beats of the previous interval were still in
       the back end changed their states and weights.
     - medium
     - Staging register and two banks in the partition, with a bank bit
       carried by each beat.
     - Bench run ``slips`` (a slip that changes the state pair at a
       pilot, compared for every beat of both intervals).
   * - DR-5
     - Records carried two states while ``SLIP_STATES`` may be 1 to 4.
     - medium
     - The record carries ``SLIP_STATES`` states with their weights.
     - Model tests at 1 to 4 states; bench at the design's value.
   * - DR-6
     - Noiseless input drove the threshold to 0, the gate shut and the
       reciprocal was asked for 1/0.
     - high
     - Register floor on the threshold, estimate held below a register
       minimum count, pass-all threshold after reset.
     - Bench run ``gate_lock`` (noiseless stretch, then noise).
   * - DR-7
     - Window sums were not reset, so a core reset alone in traffic left
       old energy in the sums for good.
     - high
     - Every register that is read before it is written is reset.
     - Bench run ``core_reset``; four-state reset simulation.
   * - DR-8
     - A gated configuration bank never saw its synchronous reset.
     - high
     - ``sdm_clock_gate`` takes the domain's synchronized reset into its
       enable.
     - Bench run ``axi_reset`` (read in the first cycle after the reset
       returns reset values).
   * - DR-9
     - A displaced pilot marker misaligned the pilot sequence and the
       record-to-beat mapping for good.
     - high
     - One pilot point per polarization in a register; every record
       carries its interval's beat count; a displaced or missing marker
       flags the interval and its slip metrics are not used.
     - Bench run ``pilots`` (missing, early and late marker).
   * - DR-10
     - Two dependent multiplies in one stage of the estimator loop cannot
       fit 730 ps at SS.
     - high
     - One multiply a stage; the loop table has an estimate for each
       stage.
     - Placed slack of each loop stage at SS, and the loop latency in
       cycles (12) measured in the bench.
   * - DR-11
     - A partition sized at 53% from synthesized cells reaches 58% to 65%
       after scan, tree, repair and taps.
     - medium
     - Size from routed area, about 8,000 um2 a partition, recomputed
       from the first routed run.
     - Partition utilization on the routed partition.
   * - DR-12
     - Single reserved M7 tracks leave no room for a power strap.
     - medium
     - The reserved third is contiguous corridors, 3.6 um of every
       10.8 um.
     - Floorplan check of the reserved share and of corridors free of top
       wires and straps.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Holding the estimate at a low gated count locked the gate at its
       floor after a noiseless stretch (spacing 32 LSB, gate 4, floor
       4 LSB2, minimum count 128, then 8 LSB rms noise).
     - high
     - Below the minimum count the gate gets the pass-all scale, and only
       the demap scales are held.
     - Model test of the case; bench run ``gate_lock``.
   * - R2-2
     - Pilots left as data LLRs and entered the noise statistics, and the
       FEC could not find them.
     - high
     - A strap marks the pilot lane on partitions 0 and 2; pilots are
       kept out of the statistics, their LLRs are zero, and ``llr_pilot``
       marks the beat.
     - Bench runs ``workload`` and ``pilots``.
   * - R2-3
     - A late marker made a one-beat interval, so three records were in
       use at once with two registers.
     - high
     - A marker restarts the beat count without closing the interval,
       once an interval, so every interval has 8 to 15 beats.
     - Model framing test; bench run ``pilots``.
   * - R2-4
     - With gaps in the input, a new threshold reached the gate one
       interval early.
     - medium
     - Two threshold registers in each partition, written and selected by
       interval parity.
     - Bench run ``gaps`` compared with the model.
   * - R2-5
     - One 64-bit word per interval cannot hold the statistics, slip
       metrics, beat count, flags and ring scales.
     - medium
     - Two words per interval, slots modulo 32; the leaving statistics are
       read before their slot is written.
     - Bench run ``workload`` past 32 intervals.

Floorplan review at RTL freeze
------------------------------

The floorplan was derived again from the routed partition (P8) and top (T7),
and one more reader with only the requirements and the plan worked it
through: areas, pins per edge, tracks through the band and channels, the loop
and broadcast paths, the clock and the grid. Wire figures assume about 20 ps
per 100 um of repeated wire at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - 657 rows give a core of 14,119.5 um², so P8's 7,489 um² stands at
       53.04%, and 658 rows would take the partition's die to 14,701 um²
       and the top's to 86,029 um², both over their goals.
     - medium
     - None. The utilization target is met within the window that
       ``make check-targets`` holds (50 to 56%), and 657 rows keep both
       die goals.
     - ``make check-targets`` and sign-off's ``goals`` on the routed
       levels.
   * - FR-2
     - A partition pitch of 85.756 um is not a whole number of M5 tracks
       (1,786.5), so every other partition's north pins would stand off
       the top's M5 grid, and a 4 um channel is not a whole number of
       sites.
     - medium
     - None in the outline. The macro script already moves each partition
       onto the top's M5 grid (by 4 to 16 nm in T5) and does so again
       before global routing; rows in the channels are cut to whole
       sites by the flow.
     - The top's global route (no pin without access) and sign-off's
       ``placement`` and ``routing``.
   * - FR-3
     - By the plan's own figure for an 8 by 8 multiply, the 16 by 16
       multiplies of the reciprocal and the 27 by 8 gate product need
       about 700 to 800 ps at SS, against 730 ps in the base revision and
       694 ps in the ECO one, and the loop has no spare cycle (DR-10).
     - high
     - The estimator's loop stages were rebalanced in the RTL toward the
       edges with slack (10 to 12), at 12 cycles (``73c5323``), with T8's
       placed report as the reason. On T12 every top edge has +32.0 ps or
       more after the repairs at global routing.
     - ``make loop-slack`` on the placed and routed top, and
       ``make loop-latency``.
   * - FR-4
     - The plan states no grid for the top's own band, column and strip,
       so the top's share of the IR limit rests on a grid that is not
       specified.
     - medium
     - The plan's power section now states the top's grid: M5 and M6
       straps every 5.4 um, M7 between the corridors, the M8 and M9 mesh
       every 10.8 um, and the record SRAMs' own M5 and M6 straps. Each
       record SRAM is centred on the M7 gap where a VDD and VSS strap pair
       runs: centred on its channel instead, one SRAM's M6 straps met no
       VSS strap on M7 (4.14% of drop on VSS in S17Q).
     - Sign-off's ``ir`` on the routed top: 1.61% in S18.
   * - FR-5
     - With the corridors anchored at the east end of each 10.8 um period,
       33 corridors would reserve 1,837 of the die's 5,550 M7 tracks,
       under a third.
     - low
     - None needed. The corridor script anchors them 1.8 um from the
       die's west edge, which gives 33 corridors and 33.46% (T7).
     - ``make check-targets`` (``m7_corridors``).
   * - FR-6
     - ``rec_data[63:58]`` carry no record field and are tied to zero at
       the top, 24 pins and tie cells in all; T7's two overflowing
       global-route edges were on one of them.
     - low
     - Kept, because narrowing the record bus changes both levels' RTL
       after freeze. Each constant partition pin now gets a tie cell of
       its own above it, before global routing.
     - The top's global route (no overflow at the partitions' edge).
