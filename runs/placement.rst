Placement
=========

P0 and P1: partition
--------------------

Both runs place the partition netlist of the trial RTL (``SLIP_STATES`` 2) in
an outline of 84.19 um by 197.1 um, sized from routed area at 53%
(``flow/sdm_partition/outline.mk`` gives the derivation). The lane front ends
stand under the symbol pins on the south edge, the back ends above them, and
the two delay-buffer SRAMs on the east edge with their pins facing the lanes.
Scan flops are swapped after the floorplan and stitched by location into four
chains after global placement.

P0 ended detailed placement at -70.9 ps (TNS -2,405 ps). P1 placed the same
netlist again with the flow's present settings and ended at::

   detailed place report_tns
   tns max -2162.63
   detailed place report_wns
   wns max -22.17

which is within the 46 ps (5% of the period) that this stage allows. The flow's
hold WNS was -8.7 ps before the tree. The placed partition has 55,418 standard cells,
6,874 um2 of them, and the core is 46.5% used by cells and SRAMs, against the
53% that the outline expects after the tree, repair and routing. Which flow
setting moved P0 to P1 was not recorded; P1's settings are the committed ones.

A rerun on the RTL of ``de3be60`` (still ``SLIP_STATES`` 2) was in detailed
placement when this record was written, with its worst path from the
``scan_en`` port into a back-end metric register::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_back[1].u_lane/g_dimension[1].u_metrics/near_4[0][4]$_DFF_P_
                                   -29.63   slack (VIOLATED)

T1: top
-------

T1 places the top on P1's LEF and slow Liberty view, with the four partitions
in one row under a 40 um band, a 14 um west column and a 12 um south strip:
364.9 um by 251.4 um, 1.45 to 1. It ended detailed placement at -262.5 ps.
The worst paths are the partitions' scan outputs, which run from the east
partitions to the ``scan_out`` pins on the west edge inside the 40% port
budget that functional mode gives them::

   Startpoint: u_partition_3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[15] (output port clocked by core_clk)
     1    5.8   66.7  177.8  177.8 v u_partition_3/scan_out[3] (sdm_partition)
     1   31.4   38.6  236.5  613.4 v wire15683/Y (BUFx16f_ASAP7_75t_R)
                             791.2   data arrival time
                             528.7   data required time
                            -262.5   slack (VIOLATED)

About 350 um of wire after the partition's own 178 ps leaves no room in the
budget. The fix is structural: take each partition chain through a top
register in the west column before its port, or give the chains of the east
partitions pins of their own nearer the north-west corner. It is open.

Not run
-------

Neither level has a clock tree, routing, GDS or extraction from these runs, so
there is no overflow, DRC, LVS, IR or power figure yet.
