Top clock tree (E1, F1 and the tree trials)
============================================

The first top runs of this pass were stopped at the clock tree, because the
stock tree builder gave the top a tree that no repair could close. This
record gives what was measured, the cause and the fixes in ``cts_pre.tcl``
and ``cts_post.tcl``. All times are at SS with placement parasitics.

E1: the stock tree
------------------

E1 placed the top of ``e3892b8`` (with the band register stage) on the
partition's post-tree views and built the tree with the stock settings. The
tree builder put the four partitions' clock pins and the 13 clock gates on a
macro tree and the registers on an H-tree over the whole die, since the
placer had pulled the input registers and half the pilot unit into the south
strip and the west column beside their pins. A tree build on E1's placement
measured::

    core mean 877.5
    608.54   network latency g_polarization[0].u_record_memory/u_macro/rclk
    1072.47  network latency band_lane_y[8]$_DFF_P_/CLK
    463.93   skew

The first timing repair after the tree started at WNS -905.9 ps on the pilot
unit's clock-gate enable, and the run was stopped.

F1: a band fence
----------------

F1 (``4c210cc``) fenced every top cell but the AXI4-Lite registers into the
band. All 4,376 core flops then lay in the band, but the tree was slower
still (mean 985.6 ps): the macro tree reached the partitions' pins over
329 um of wire at about 690 ps, and the tree builder held the register tree
back to match their insertion delay. The fence also failed on its own terms.
In a band 39.7 um high the estimators and the pilot unit were drawn out along
200 um, placement buffering found 8,768 slew violations and inserted 25,494
buffers in 8,657 nets, most of them over the partitions, and detailed
placement had not finished after 20 minutes. F1 was stopped and the fence
reverted (``2d784a7``).

Fixes
-----

The partitions' clock pins now leave the tree builder, as the SRAMs' do, and
are fed after it. Each partition pin gets a chain of BUFx12 repeaters, one
every 100 um or less, from the tree net whose arrival plus that chain and
the partition's own insertion delay (288.4 ps in its slow view) comes
nearest the mean register arrival. An earlier trial hung the pins on tree
nets directly, and the four long wires on a net near the root delayed every
register by 220 ps. ``axi_clk`` is delayed at its root with BUFx2 cells to
the mean ``core_clk`` arrival.

On E1's placement with these fixes (a tree build outside the flow, with the
flow's own hooks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - With the fixes
   * - ``core_clk`` mean register arrival
     - 877.5 ps
     - 475.4 ps
   * - Partition pins
     - macro tree, 571 to 597 ps
     - target 182 to 186 ps, chosen within 23.3 ps by estimate
       (``u_partition_1`` measured 186.4 ps)
   * - ``axi_clk`` mean arrival
     - 220.9 ps
     - 457.9 ps (14 buffers)
   * - Latest register (rising edge)
     - 1,072.5 ps
     - 638.8 ps (``band_lane_y[8]``)

The register tree still spans the strip, the column and the band, and its
latest register is 163 ps after the mean. A trunk along the band, with the
strip's registers on a branch of their own, is the next step; it was not
tried in this pass.

T4: the tree on P3's routed views
---------------------------------

T4 builds the top's tree on T3's placement with the partition views from
P3's routed database (``4677c56``), and writes the database after the tree
and before repair (``4_0_tree.odb``). Read back in OpenROAD at SS and FF with
the functional constraints, it showed why repair stalled in T3's tree step.
Hold missed by 254.8 ps at FF on 2,207 endpoints, all of them short paths
into scan inputs between registers whose clocks differ by some 245 ps::

    startpoint u_output_bank/llr_data[126]   clock network delay 227.3 (FF)
    endpoint   g_polarization[0].u_broadcast/fetched_framing[6]/SI
                                             clock network delay 471.7 (FF)
    slack -220.7 (VIOLATED)

The tree builder had split ``core_clk``'s registers onto a net of their own
and built the net that held them and the twelve clock gates across the whole
die. The clock gates of polarization 0 stand in the west half of the band,
but their branch ran through the south strip and the west column::

    clkbuf_0_core_clk     (181.7, 205.7)  148.5 ps
    clkbuf_1_0_0_core_clk (182.6,  11.6)  254.8 ps
    wire14996             (130.8,  11.6)  286.9 ps
    max_length14995       ( 12.0,  99.1)  384.6 ps
    clkbuf_leaf_0_core_clk( 83.4, 219.2)  488.8 ps
    g_polarization[0].u_broadcast/u_fetch_gate CLK       521.8 ps (SS)
    g_polarization[1].u_broadcast/u_fetch_gate CLK       327.9 ps (SS)

The tree step now gives each of the three regions of ``core_clk``'s sinks (the
band, the south strip and the west column) a root buffer at the centre of its
sinks before the tree builder runs, so that each region's tree stays in it and
the builder balances the three. Built outside the flow on the same placement
(the first attempt put the three roots at the pin, which left the tree
builder a tree of zero size, and it disconnected two of them):

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - T4's tree
     - Regional roots
   * - Registers measured
     - not counted
     - 4,458
   * - Register arrival, min to max
     - 227 ps at FF for the earliest launch against 472 for a capture
     - 638.4 to 719.8 ps (82 ps)
   * - Mean register arrival
     - 440.2 ps
     - 689.8 ps
   * - Clock gates' CLK
     - 292 to 522 ps
     - 315 to 615 ps
   * - Delay buffers from the builder's balancing
     - 8
     - 53

The spread falls to a third, at 250 ps more insertion delay: the builder
matches every region to the deepest gated branch, the pilot unit's gate at
315 ps with its 212 registers behind it. That gate's enable path, already
T3's worst (-691.8 ps at the start of repair), has its clock still earlier
than the registers that launch it.
