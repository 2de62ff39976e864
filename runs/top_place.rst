T3: top placement and clock tree
================================

T3 places the top of ``2d784a7`` (55,451 synthesized cells, with the band
register stage) on the partition's views from after its tree (run P3), in the
die of 355.2 um by 246.0 um, and builds the tree with the partition-pin feed of
``runs/clock_tree.rst``. Its netlist and placement repeat E1's exactly: the
same worst paths came out to the tenth of a picosecond. Times are ps at SS,
from ``report_timing.tcl`` on the placed database with ideal clocks::

    start unit -> end unit                                   paths  worst ps
    (top) u_partition_3 -> (port)                                4    -117.6
    u_pilot_unit -> u_pilot_unit                                20     -91.6
    (top) band_pilot -> u_pilot_unit                            21     -69.0
    (top) closed_gate -> g_polarization[1].u_estimator          17     -59.2
    g_polarization[0].u_estimator/u_reciprocal -> (same)        14     -48.8

WNS is -117.6 ps and TNS -5,049 ps. The worst path is partition 3's last
scan flop to ``scan_out[15]`` on the west edge, 300 um away, which functional
mode times at the core period; with ideal top clocks it gets none of the
partition's 288 ps insertion delay back. The pilot unit's worst path crosses
about 200 um through two placement buffers of 94 ps and 131 ps, because the
placer spread its X and Y halves toward their lane-0 pins.

Loop stages
-----------

``make loop-slack`` on P3's placed partition and T3's placed top, before the
tree and its repair:

.. list-table::
   :header-rows: 1

   * - Edge
     - Worst slack, ps
     - Endpoint
   * - 0 to 5
     - +12.6 (edge 3)
     - partition front end and interval sum
   * - 6
     - +13.0
     - ``window_energy``
   * - 7
     - -59.2
     - ``gate_product`` (27 by 8 product of the window energy and the closed
       interval's gate constant)
   * - 8
     - -19.0
     - reciprocal ``quotient``
   * - 9
     - -48.8
     - reciprocal ``reciprocal``
   * - 10
     - +107.2
     - ``floor_limit``
   * - 11
     - +60.5
     - ``thr_energy``
   * - 12
     - +76.5 in the partition, +434.6 at its pin
     - ``threshold_value``

Edges 7 and 9 hold a multiply each, as the plan's loop table has them, and
miss by 59 ps and 49 ps before repair.

``top_placed.png`` is T3's placement: the band along the north edge holds the
estimators, record broadcasts, demap unit and output bank, the west column
the AXI4-Lite registers (pink), and the pilot unit spills into the south-west
corner and the strip.
