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
53% that the outline expects after the tree, repair and routing. Between P0 and P1
the stitch began to buffer every scan hop longer than 10 um: in P0 a 54 um hop
loaded a functional QN net and cost 53 ps.

P2: partition on the present RTL
--------------------------------

P2 synthesized commit ``5d38cab`` (``SLIP_STATES`` 1, 47,795 cells, 6,032 um2)
into a smaller outline of 81.76 um by 191.7 um, sized the same way. With the
project's own report (``flow/scripts/report_timing.tcl``, functional SDC) it
ended detailed placement at WNS -10.3 ps, TNS -37.0 ps, six endpoints, all in
the lane front ends' phase-term and cross-square stages. After the clock tree
(278 to 353 ps of insertion, 1,841 hold buffers) it ended at WNS -54.9 ps, TNS
-109.5 ps, hold +15.5 ps. Both failing paths run from the raw ``sym_valid``
port into the enables of the back-end configuration clock gates, whose clock
arrives about 185 ps before the mean register arrival that the port budget
counts from. The fix is in the RTL: take the registered valid into those
enables. SLVT was 2.5% of cells after the tree.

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

T2 placed the top of ``5d38cab`` (55,649 synthesized cells) on P2's post-tree
views in a die of 355.2 um by 246.0 um, 1.44 to 1, with 33 M7 corridors
holding 33.5% of the tracks. With ideal top clocks it ended at WNS -180.3 ps,
TNS -28,259 ps. The worst paths:

- the south-strip ``input_pilot`` register to the framing and closed-interval
  registers in the band, about 200 um of wire and a high-fanout enable
  (-180 ps): needs a register stage at the band;
- partition 3's scan ports to the west pins in functional mode (-135 ps);
- the closed-interval gate into the estimator (-88 ps), the pilot unit
  (-73 ps), the reciprocal (-59 ps) and partition 1 into the estimator
  (-67 ps).

Not run
-------

Neither level has a clock tree, routing, GDS or extraction from these runs, so
there is no overflow, DRC, LVS, IR or power figure yet.
