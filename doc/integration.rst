KEARNEY-SDM integration
=======================

KEARNEY-SDM reaches the chip as one hard block, ``kearney_sdm``, placed once
per digital subcarrier. Inside it stand four copies of the hardened partition
``sdm_partition``, whose views are delivered too, because the top's timing
models are built on them. The block comes in two revisions with the same
outline, pins, power grid and corridors. The base revision runs at 927.5 ps
(1.078 GHz), and the ECO revision at 888.9 ps (1.125 GHz) is made from the
routed base databases by timing ECO rounds.

Every figure below comes from the plan, the constraints, the flow's scripts
or the interface specification, unless a run is named. Times are at SS,
0.63 V, 100 C with 5% OCV, hold also at FF.

Outline and pins
----------------

The outlines are those of the plan's floorplan section, derived from the
routed partition of run P8 and the routed top of run T7, and they keep
within the specification's die areas (14,700 um² and 86,000 um²). The
partition of run P10 (signed off in S15), its rebuild P11 and the top of
run T17 (both signed off in S21) are built on them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``kearney_sdm``
     - ``sdm_partition``
   * - Die
     - 355.212 um by 241.92 um (85,933 um²)
     - 81.756 um by 179.55 um (14,679 um²)
   * - Core
     - 1.08 um to 354.132 um by 1.08 um to 240.84 um
     - 1.08 um to 80.676 um by 1.08 um to 178.47 um
   * - Layers
     - Signals on M2 to M7, power mesh on M8 and M9
     - Signals on M2 to M6, supply pins on M6
   * - Signal pins
     - 889 (482 north, 258 south, 149 west)
     - 373 (307 north, 66 south)
   * - Supply pins
     - ``VDD`` and ``VSS`` on the M9 straps
     - ``VDD`` and ``VSS`` on the M6 straps

Data flows from south to north. The four partitions stand in one row from
7.02 um to 186.57 um, 4 um apart, behind a 14 um west column, with the top's
band above them and a 5.94 um strip below. Every signal pin is 0.024 um
wide and reaches 0.12 um in from its edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Edge
     - Layer
     - Ports
     - Place
   * - North
     - M5
     - ``llr_data``, ``llr_valid``, ``llr_pilot``
     - Each partition's 120 LLR bits spread over its width, 1 um in from
       its sides. Valid and pilot over the channel between partitions 1
       and 2, 0.5 um either side of its middle.
   * - South
     - M5
     - ``sym_data``, ``sym_valid``, ``sym_pilot``
     - Each partition's 64 symbol bits straight below its own symbol pins,
       west of its SRAMs. Valid and pilot as on the north edge.
   * - West
     - M4
     - clocks, resets, ``scan_*``, ``s_axi_*``
     - ``core_clk``, ``axi_clk``, ``core_rst_n`` and ``axi_rst_n`` 1 um
       apart upward from the foot of the band (188.57 um), the 39 scan
       ports above them, and the 106 AXI4-Lite pins down the column from
       186.57 um.

The pin scripts find the partitions' pins by query and place the top's pins
from them, so the LEF gives the exact places. Symbol i of the interface
specification enters at partition i / 4, and its LLRs leave over the same
partition.

M7 corridors
------------

The chip reserves a third of the M7 tracks for subcarrier buses that cross
the block from north to south. The block keeps them as 33 corridors, 3.6 um
of every 10.8 um across the die, the first from 1.8 um east of the west
edge, each running the full height of the die. A corridor's edges fall
midway between M7 tracks (pitch 0.064 um), so each holds 56 or 57 whole
tracks (in T7 the first spanned 1.776 um to 5.424 um). Run T17 reserved
33.46% of the M7 tracks and had none of its 4,816 M7 shapes inside a
corridor (``make check-targets`` in S21).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Inside a corridor
   * - M7
     - Free for the chip's north-south buses. The block has no shape there,
       and the top's LEF leaves M7 open there.
   * - M6 and below
     - The top's east-west wiring in the band and strip, and the
       partitions' own layers, pass underneath. Obstructed in the LEF.
   * - M8, M9
     - The block's power mesh passes over. Obstructed in the LEF.

The top's M7 power straps and its few north-south M7 signals (the pilot
taps from the strip to the band) lie between the corridors, a strap pair in
the middle of each 7.2 um gap. The block's parasitics were extracted with
the corridors empty, so coupling between the chip's buses and the top's M6
wiring below them is not in the delivered SPEF.

Power
-----

The block has one supply, ``VDD`` (0.63 V at the slow corner), and ``VSS``.
Its pins are the M9 straps of an M8 and M9 mesh, a pair of 1.6 um straps
(2.0 um apart) every 10.8 um on each layer. The mesh reaches the
partitions through M7 straps that land on their M6 supply pins. The chip
feeds each rail from bumps at a 40 um pitch, each a 16 um pad over the M9
straps, with the ``VSS`` bumps half a pitch from the ``VDD`` bumps in both
directions. The first ``VDD`` bump is 10 um and the first ``VSS`` bump
30 um from the die's south-west corner in x and y. These bumps are the
sources of the block's IR analysis, so the chip's drop up to the bumps
comes on top of the block's share.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Static drop, each rail
     - Limit
     - Measured
   * - Block
     - 2.5% (15.75 mV)
     - Shared out as below, since the two levels' drops add
   * - Top, from the bumps
     - 1.75% (11.0 mV)
     - 1.61% on ``VDD``, at the record SRAM of polarization 1, and 1.60%
       on ``VSS`` (S21 on T17). T7 read 2.28% and 1.88% (S11); the mesh
       now has twice T7's straps.
   * - Partition, from its M6 pins
     - 0.75% (4.7 mV)
     - 0.669% on ``VDD``, 0.673% on ``VSS`` (S21 on P11)

The drop analyses take each ``fakeregfile_128x64`` at 3.0 mW and each
``fakeregfile_64x64`` at 1.5 mW, 27 mW for the block's ten SRAMs.

Clocks
------

Both clocks come from one source and enter on the west edge. Every path
between the two domains is timed as a synchronous path, with no
synchronizer, so the chip must deliver them with their rising edges aligned.
The source may be stopped and restarted, so that both clocks stop together
with their rising edges aligned. The block then continues where it stopped.

These one-cycle paths run from the configuration registers (``axi_clk``)
into the band, the estimators, the demap unit and all four partitions
(``core_clk``), and from the status registers (``core_clk``) into
``s_axi_rdata`` (``axi_clk``). A lag of ``axi_clk`` behind ``core_clk`` at
the pins comes off the setup slack of the ``axi_clk`` to ``core_clk`` paths
and the hold slack of the ``core_clk`` to ``axi_clk`` paths; a lead comes
off the hold slack of the first and the setup slack of the second. The
timing models keep only port arcs and do not carry these paths, so the
chip's timing passes any skew between the two pins. The table gives the
largest lag and lead that the block's timing allows in functional mode: the
least slack of these paths on the top's sign-off timing (partitions by their
views, ``make crossing-slack``) or in flat timing, whichever is smaller,
from run S27c on the databases of run S27.

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Revision
     - Corner
     - Largest lag of ``axi_clk``
     - Largest lead of ``axi_clk``
   * - Base
     - SS
     - none: flat timing misses setup on the ``axi_clk`` to ``core_clk``
       paths by 26.0 ps with the edges aligned (open); on the
       views alone 10.4 ps
     - 169.0 ps (hold, ``cfg_grid`` into ``u_partition_0``, flat)
   * - Base
     - FF
     - 31.9 ps (hold, ``interval_total`` to ``s_axi_rdata``)
     - 36.9 ps (hold, ``cfg_pilot_shift`` to ``band_pilot_shift``)
   * - ECO
     - SS
     - none: flat timing misses setup on the ``axi_clk`` to ``core_clk``
       paths by 48.5 ps with the edges aligned (open); on the views alone
       11.8 ps
     - 140.4 ps (setup, ``estimate_scale`` to ``s_axi_rdata``)
   * - ECO
     - FF
     - 32.4 ps (hold, ``interval_total`` to ``s_axi_rdata``)
     - 35.7 ps (hold, ``cfg_pilot_shift`` to ``band_pilot_shift``)

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Clock
     - Base
     - ECO
     - Relation
   * - ``core_clk``
     - 927.5 ps
     - 888.9 ps
     - Drives both levels
   * - ``axi_clk``
     - 1,855 ps
     - 1,777.8 ps
     - Twice the core period, high for the first half, its rising edges
       on every other ``core_clk`` rising edge
   * - Both, shift mode
     - 10 ns
     - 10 ns
     - Scan shift at 100 MHz. No scan path crosses between the two.

Setup uncertainty is 3% of each period (27.8 ps and 55.7 ps in the base
revision, 26.7 ps and 53.3 ps in the ECO one, 300 ps in shift mode), and
hold uncertainty is 8 ps. The core tree runs east along the band and drives
each partition's clock pin at the middle of its north edge. On the routed
top of run T17 the top's ``core_clk`` registers were clocked 593.6 ps to
699.2 ps after the pin at SS and the partitions' clock pins 384.4 ps to
434.4 ps (``make clock-report`` in S21); the port registers stood at most
22.5 ps (SS), 21.4 ps (TT) and 31.2 ps (FF) from their mean (sign-off's
``clocks`` in S21). The
timing models carry each level's own insertion delay, with no source
latency, so the chip adds only its own tree to the pin.

Port budgets
------------

Each budget is the share of the period that the chip may take outside the
block, and it counts from the mean clock arrival at the block's registers,
not from the clock pin. The written SDC names the register nearest that mean
as the reference pin of every delay. The least delay is 0 everywhere, so the
chip's launching and capturing registers must be balanced to that mean
arrival. Every input, clocks included, is assumed driven by a
``BUFx2_ASAP7_75t_R``, and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 16 16

   * - Ports
     - Clock
     - Share
     - Base
     - ECO
   * - ``sym_valid``, ``sym_pilot``, ``sym_data``
     - core
     - 40% of its period, in
     - 371 ps
     - 356 ps
   * - ``llr_valid``, ``llr_pilot``, ``llr_data``
     - core
     - 50%, out
     - 464 ps
     - 444 ps
   * - ``s_axi_*``
     - axi
     - 45%, in and out
     - 835 ps
     - 800 ps
   * - ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 17
     - core
     - 40%, in and out
     - 371 ps
     - 356 ps
   * - ``scan_in[18]``, ``scan_out[18]``
     - axi
     - 40%, in and out
     - 742 ps
     - 711 ps
   * - Every port but the resets, shift mode
     - its own
     - 40% of 10 ns
     - 4,000 ps
     - 4,000 ps

The resets are asynchronous and may change at any time. Inside the block
each is held to 400 ps from its pin to its synchronizer's first flop, with
no clock budget and no hold check. In the functional mode ``scan_en`` is
held low.

The partition's own budgets hold inside the top and matter only to a user of
its views:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Partition ports
     - Share
     - Direction
   * - ``sym_data``
     - 50%
     - in
   * - ``sym_valid``, ``sym_pilot``
     - 60%
     - in
   * - ``cfg_*``, ``core_rst_n``, ``scan_in``, ``scan_en``
     - 55%
     - in
   * - ``thr_*``, ``rec_valid``, ``rec_addr``, ``rec_data``
     - 50%
     - in
   * - ``scan_out``
     - 55%
     - out
   * - ``stat_*``
     - 65%
     - out
   * - ``rec_ready``
     - 60%
     - out
   * - ``llr_*``
     - 50%
     - out

All are shares of the core period, with the same driver and load as at the
top, and 50% of 10 ns in shift mode.

Scan
----

Every flop is a scan flop (``SDFH``), stitched by place into 19 chains that
never mix clocks. The flop has only an inverted output, so every chain
inverts. ``scan_en`` is the shift enable and also the test enable of every
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Chain
     - Clock
     - Route
     - Flops
   * - ``scan_in`` and ``scan_out`` bits 4q to 4q+3
     - core
     - Partition q, in strips from west to east
     - 1,082 or 1,083 each (P3, T3)
   * - Bit 16, bit 17
     - core
     - Band from east to west, west column, strip from west to east
     - 2,377 each (T20, ``make scan-shift-top`` in S22)
   * - Bit 18
     - axi
     - West column
     - 201 (T20, S22)

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Mode
     - ``scan_en``
     - Timing
   * - Functional
     - 0
     - At the core and AXI periods of the revision
   * - Shift
     - 1
     - Both clocks at 10 ns. The reset synchronizers' flops are in the
       chains and take their scan input, so the reset inputs are not
       sampled.

Resets
------

Each reset input passes through two flops of its own clock. Every flop in
the block has a synchronous reset, since no ASAP7 scan flop has an
asynchronous one, so a reset acts only while its clock runs. The logic acts
on a change of the input from the third rising edge that samples the new
level, and the first beat or AXI transfer after a reset is taken at the
third edge that samples the input high. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - ``core_rst_n`` alone
     - ``axi_rst_n`` alone
   * - Symbol input
     - Beats are dropped.
     - Beats are taken as usual.
   * - LLR output
     - ``llr_valid`` is low, and beats still in the block are lost.
     - Unaffected.
   * - Framing, statistics, estimates, records, status
     - Cleared. The next beat opens interval 0.
     - Kept.
   * - Configuration registers
     - Kept.
     - Back to their reset values, which the core takes at its next
       sample points.
   * - AXI4-Lite
     - Served. Status reads return reset values.
     - Not accepted, and a response not yet given is dropped.

The record SRAMs are not cleared by a reset. The interface specification
(Clocks and resets) gives the full behaviour.

Views
-----

``make views REVISION=base`` builds the views of both levels from their final
databases into ``build/views/base/sdm_partition/`` and
``build/views/base/kearney_sdm/``, and ``REVISION=eco`` does the same into
``build/views/eco/`` from the last ECO round of each level, for example
``make views REVISION=eco ECO_PARTITION_ROUND=eco2 ECO_TOP_ROUND=eco1``. The
target reads
``6_final.odb`` and ``6_final.gds`` of each level and the mode constraints,
runs no flow stage, and stops when any of them is missing or a GDS is older
than its database. The partition is built first, because the top's models
and constraints are timed on the partition's models of the same revision.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Made by
   * - ``LEVEL.gds``
     - The flow's merged GDS, copied. The top's holds the partition's layout.
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. In the top's, the M7
       obstruction is cut back to the strips between the corridors.
   * - ``LEVEL.v``
     - ``write_verilog`` without taps, fill and decaps.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, each in an OpenROAD session
       of its own with only that corner's libraries, from the functional
       constraints without the port driver, with ``scan_en`` free so that
       the shift arcs remain.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``extract_parasitics`` with the platform's extraction rules and via
       resistances.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints read on the final database at SS as sign-off
       reads them, and written with ``write_sdc``.

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. It is the flow's own (``6_final.spef``), made again from the
database so that an ECO round cannot leave a stale one behind, and sign-off
extracts the same values for all three corners. The written constraints are
plain SDC in ps and fF, with the reference registers resolved.

The target was run on 21 December 2026 (``make views REVISION=base`` into a
test folder, 15 minutes at two threads) on the signed-off partition of run
P8 and the top of run T7, the top timed on P8's models where T7 was built on
P6's. Both levels' SPEF and netlists were identical to the flow's
``6_final.spef`` (apart from the date) and ``6_final.v``. Read back at SS,
the written constraints gave the slack of the sign-off runs. For the
partition that was S12's setup +13.1 ps and hold +18.05 ps in the functional
mode and setup +4,071.9 ps in shift mode, and for the top S11's setup
-150.4 ps and hold -61.3 ps. The fast models' clock-to-output is their own
(203 ps at the partition's ``llr_valid`` against 347 ps at SS), and the top's
LEF leaves M7 open in all 33 corridors. On 22 December 2026 (run V1) the
partition's part of the target, ``make views-partition REVISION=base
NUM_CORES=2``, ran on the signed-off partition P11 in 3 minutes: its SPEF
equals ``6_final.spef`` apart from the date, its netlist equals
``6_final.v``, and ``llr_valid``'s clock-to-output at 1.44 fF is 345.5 ps in
the slow model and 201.8 ps in the fast one. On 22 December 2026 (run V3) the whole target, ``make views REVISION=base
NUM_CORES=4``, ran on S23's partition (P11 again) and the top of run T22 in
313 s and wrote both folders; T22 is a trial top that its sign-off run
failed on slew at five pins, so these are views of the target's run, not of
a signed-off top. The top's ``llr_valid`` clock-to-output at the smallest
load is 907.1 ps in the slow model and 568.8 ps in the fast one, each
written in its own session. ``make views-all`` builds both revisions'
folders in one command, the base first; its run on S25's databases (V5)
is recorded in ``runs/README.rst``.

Revisions
---------

The ECO revision reaches 1.125 GHz by timing ECO rounds on the routed base
databases after netlist freeze. A round may size cells, swap Vt within the
SLVT cap of 32% of the cells, buffer and move cells, and all rounds together
may touch at most 4% of the standard cells of the partition and of the top.
Each round is proved equivalent to the frozen netlist and signed off, and
the cells it touched are recorded in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - ECO revision against base
   * - Function, scan chains, reset behaviour, 12-cycle estimator loop
     - Frozen
   * - Outline, pins, LEF, SRAMs, power grid, corridors, clock tree
       structure
     - Frozen
   * - Periods, uncertainties, port budgets
     - As in the tables above. Shift mode is unchanged.
   * - Netlist, GDS, SPEF, timing models
     - New for the revision
   * - Functional SDC
     - The base constraints with the core period at 888.9 ps, generated at
       build time. Every budget follows from the period.

Where the revisions stand (release 1.0, run S26, ``runs/README.rst``): both
levels of both revisions are signed off. The ECO revision's rounds touch 38
of the partition's standard cells and 428 of the top's (0.07% and 0.56%).
Flat timing across the hierarchy misses setup on the configuration paths
into the partitions in both revisions (-26.0 ps at 927.5 ps, -48.5 ps at
888.9 ps, at SS), and one partition input pin reads 336.2 ps and 327.9 ps
against the 320 ps slew limit; chip integration should treat the
configuration registers as not yet closed against the partitions' real
input edges. These items are open in ``signoff/pending``.

Estimates
---------

The two register files, ``fakeregfile_128x64`` in the partition and
``fakeregfile_64x64`` at the top, have only a typical view. At SS and FF
their delays come from that view with 10% derates in place of the 5% OCV,
and their power is taken at the figures above. The figures that rest on
them are estimates:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Source
   * - Slack of every path into or out of an SRAM, at SS and FF, in the
       flow, sign-off and flat timing
     - Every run
   * - Any arc of the timing models whose path passes an SRAM
     - ``make views``
   * - Static IR drop near the SRAMs
     - S21
