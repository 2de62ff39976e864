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
