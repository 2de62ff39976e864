T5: the top through its tree and routing
========================================

T5 takes T3's placement of the top (``2d784a7``) through the tree step with
the three regional roots and on to routing, on the views of P3's routed
partition (``4677c56`` and later flow commits, ``e140523`` for the tree).
Times are ps at SS from the flow's own reports unless marked.

Clock tree
----------

Read back from the database after the tree step, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
   * - ``core_clk`` registers
     - 4,458, mean arrival 720.6 ps, 4,091 of them between 700 and 750 ps
   * - Earliest registers
     - 33 between 550 and 575 ps
   * - Partition clock pins
     - 499.6 to 536.4 ps, with 261.9 ps inside the partition 761 to 798 ps
   * - ``axi_clk`` registers
     - 201, mean 754.3 ps (29 delay buffers at the root)
   * - Clock gates' CLK
     - 360.5 ps (pilot unit) to 648.5 ps

The partitions' feeds were chosen 0.6 to 2.8 ps from their target by
estimate; measured after the repair and legalisation their flops sit 40 to
78 ps after the top's mean. The first attempt at the ``axi_clk`` chain sized
it from one buffer and overshot the mean by 280 ps, because that buffer also
unloaded the port's driver; the chain now grows in halving rounds.

Repair after the tree fixed hold with 4,190 buffers (at a 10 ps margin) and
left setup at -100.9 ps, TNS -556 ps, on 80 endpoints::

    final | 0 | 3305 | 452 | 17 | 330 | +0.1% | -96.205 | -6734.8 | -525.3 | 80 | u_pilot_unit/u_unit_gate/u_cell/ENA

The worst is the pilot unit's clock gate, whose clock comes 360 ps after the
root against the registers' 720, so its enable loses that difference. In T3's
tree step repair began at -691.8 ps and stalled at -124 ps with 1,165
endpoints.

Global routing
--------------

Pin access stopped global routing at first::

    [ERROR DRT-0073] No access point for u_partition_0/cfg_grid[0] (sdm_partition).

with 373 pins of ``u_partition_2`` reported off the routing grid. The
partition's pins stand on its own M5 tracks, and the four origins fell
between the top's tracks by 4 to 16 nm. The macro script now puts each
partition's origin on the top's M5 grid, and the same step runs before
global routing, so T5 went on from its tree with the partitions moved by
-0.008, +0.012, -0.016 and +0.004 um.

Two more global routes stopped. With ten congestion passes and
``-allow_congestion``, the first left 52 and the second 106 overflowing edges
(M2, M4 and M6 at x = 95 to 103 um, the mouth of the channel under the record
SRAM of polarization 0, and at the same place under the other), and the
flow's later incremental pass, which does not take that option, stopped on
them (GRT-0116). Each pass of the global router took 13 to 18 minutes. The
step before global routing now lowers the routing reserve from the
platform's 0.25 to 0.10 of every layer, which the 17.9% of tracks in use
leaves room for, and the repairs at global routing are skipped in this pass.

With the reserve at 0.10 the global route had no overflow after 123 s, with
14.95% of the tracks in use (M2 23.3%, M3 20.1%, M4 13.2%, M5 8.5%, M6 12.2%,
M7 0.9%).

Detailed routing
----------------

The first detailed route, with the flow's ten passes, took 26 minutes for its
first pass (16,279 violations) and was on course for over 30 minutes a pass
after that, which this stop had no room for. It was stopped and run again
from the same global route for two passes only (``DETAILED_ROUTE_END_ITERATION=1``
on the command line, 11 threads), 52 minutes in all::

    [INFO DRT-0199]   Number of violations = 16279.
    [INFO DRT-0199]   Number of violations = 2091.

The 2,091 faults are end-of-line keep-out (962), metal spacing (365),
recheck (339), end-of-line spacing (218), shorts (158) and cut spacing (49).
They lie in the band and the upper west column (y above 150 um), the densest
part of the top, and none at the partitions' pins. This database, filled and
streamed to GDS, is the top of the first full pass; a route with the full
ten passes is the next step.

S9: the whole sign-off run on T5
--------------------------------

S9 is ``signoff run signoff/kearney_sdm.toml --record`` on T5's GDS, with
P4's partition views and GDS (``3de556f`` for the flow, ``50f40c9`` for the
configuration). The checks that had finished when this stop was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, design, bench (15 of 15), macros, coverage,
       equiv, parasitics, crossings, corners, gate-level simulation (22 of 22)
     - pass
   * - size
     - 52,099 cells against 48,000, buffers and ties aside (open)
   * - structure
     - fail: ``s_axi_bresp``, ``s_axi_rresp`` constant and ``s_axi_awaddr``,
       ``s_axi_araddr`` bits 1:0 unread, as the interface specification
       defines them; now listed with that reason, not run again
   * - electrical
     - fail: clock slew up to 761 ps at SS at ``wire14956/A`` and
       ``wire14954/A``, 145 pins over 320 ps
   * - slack
     - fail: setup -199.5 ps at SS (``u_partition_1/stat_energy[11]`` into
       the estimator's ``window_energy``, 218 endpoints); hold -118.9 ps at FF
       (``sym_data[79]`` into ``u_partition_1``, 274 endpoints); output setup
       -131.0 ps (``u_partition_1/scan_out[3]``)

Later in the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - exceptions, constrained, sdc, power (4 of 4), mutants, rtl (7 of 7)
     - pass
   * - clocks
     - fail: clock slew 139.4 ps at TT on 38 pins (``closed_metrics_x``);
       port skew 46.39 ps against 46.38 at ``u_core_sync/first_stage``
   * - ir
     - fail: 4.06% on VDD at the record SRAM of polarization 1 and 9.95% on
       VSS at (105.6, 205.7) um, from the 270 bump points of each rail
   * - routing
     - fail: 30 of 33 items, the router's 2,091 faults by rule and layer
   * - lvs
     - fail: 89 shorts, from those faults
   * - drc
     - still running when this pass stopped; not judged

The worst paths all start or end at ``u_partition_1``. ``make clock-report``
on the two final databases reads its clock pin at 611.8 ps, against 449.2 to
487.9 ps for the other three, and the top's registers between 473.8 and
747.7 ps (mean 699.6 ps, 273.8 ps apart)::

    CLOCK core_clk registers 4458 insertion min 473.8 mean 699.6 max 747.7 skew 273.8 ps
    CLOCK axi_clk registers 201 insertion min 724.5 mean 730.4 max 734.8 skew 10.3 ps
    BLOCK u_partition_0 core_clk pin arrival 487.9 ps
    BLOCK u_partition_1 core_clk pin arrival 611.8 ps
    BLOCK u_partition_2 core_clk pin arrival 471.0 ps
    BLOCK u_partition_3 core_clk pin arrival 449.2 ps

The same report on the partition reads 4,330 registers between 255.2 and
315.7 ps (mean 270.4, skew 60.6 ps, as sign-off's). The partition feeds were
chosen by estimate after the tree (0.6 to 2.8 ps from their target); routed,
``u_partition_1``'s comes 124 to 163 ps later than the others, and the two
clock wires with 0.76 ns of slew are the next thing to trace.
