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
