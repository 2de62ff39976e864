ECO rounds on the top at 888.9 ps
=================================

The top's first dry rounds, E2 on T13 and E3 on T16, are recorded in
``top_route.rst``. Sizing and Vt swaps with the extracted parasitics bought
28 ps on T13 but only 3 ps of T16's 33.1 ps miss, and E3's hold repair
stopped on buffers that those parasitics do not allow. The rounds below
read the trial top T22 (S23's tree, ``b4e27e0``), whose sign-off at
927.5 ps read setup +3.6 ps and hold +1.9 ps, with T22's sign-off
parasitics and the base partition's views, in a tree of their own.

E4: where the top stands at 888.9 ps, and global-route parasitics
-----------------------------------------------------------------

``make eco-top ECO_DRY=1 ECO_THREADS=4 ECO_PARASITICS=global_route
ECO_TOP_ROUND=e4dry`` at ``e2d4b70``. With the extracted parasitics T22
misses setup by 33.9 ps at SS on 52 endpoints; hold is +11.2 ps at SS and
+1.3 ps at FF::

    ECO before setup SS   -33.9 ps (52 failing), setup FF   205.1, hold SS    11.2, hold FF     1.3 (0 failing), SLVT 3.94%
    ECO repair setup SS   -58.5 ps (66 failing), setup FF   187.8, hold SS   -13.1, hold FF    -1.1 (4 failing), SLVT 3.94%

Global-route parasitics read 24.6 ps worse than extraction, as on P8 in
the trial, and the repair stopped in its first buffering move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_polarization\[0\].u_estimator/window_count\[7\]$_SDFFE_PN0P_/QN' and net 'g_polarization\[0\].u_estimator/_00054_' at grid (76095, 188955): found route to 1 pins, expected 3

so buffering by ``repair_timing`` is not open to the top's rounds. The
round's listing of the failing endpoints (a script of its own on the same
session, 76 endpoints within 5 ps) shows few start points: partition
output pins (``u_partition_3/stat_phase[13]`` alone starts 20 of them),
three registers of the estimator's window count, the configuration
registers ``cfg_min_count`` and ``cfg_grid``, the pilot unit's
``square_y_in_phase[4]``, and two port budgets (``scan_en`` into the band's
pilot register and ``sym_data[12]``). The worst::

    Fanout    Cap   Slew  Delay   Time   Description
                      422.3  422.3   clock network delay (propagated)
     3   32.8  219.2  536.3  958.6 ^ u_partition_3/stat_phase[13] (sdm_partition)
     4    4.8   24.0   73.6 1032.3 ^ g_polarization[1].u_estimator/place14917/Y (BUFx6f_ASAP7_75t_SL)
     ...   (18 SLVT gates)
                             -33.9   slack (VIOLATED)

Every gate on it is SLVT already, which is why E3's Vt swaps stopped
there. The partition's output drives 32.8 fF of top wire: its view gives
533 ps from the clock pin at that load and 453 ps at 1.44 fF, and the
219 ps edge costs the next buffer another 50 ps. On the other failing
paths most gates are still LVT or RVT (the path from
``u_partition_1/stat_phase[2]`` has 12 of them), and repair_timing, which
works on the worst path first, did not reach them.

E5: Vt swaps on every failing path and buffers beside weak pins (``b20dab1``)
-----------------------------------------------------------------------------

From E4, the round gained three steps, all with the extracted parasitics:

- every combinational LVT or RVT cell on a path within the setup margin
  takes the SLVT cell of the same size and footprint, so its wires stay,
  unless one of its pins has less than 20 ps of hold slack
  (``ECO_SWAP_HOLD``);
- a partition output pin or a register output on a failing path whose
  edge is slower than 60 ps (``ECO_ISOLATE_SLEW``) gets a BUFx12f placed
  at the pin that takes its whole load, in passes until no new pin shows;
- hold is repaired where the round makes it worse than at the start or
  than the 8 ps margin, whichever is lower: the base top starts at
  +1.3 to +2.3 ps at FF, and under the old rule every top round stopped
  there.

Loads are no longer moved towards a partition, whose origin the move step
had taken for its pin (E5's first try moved three buffers 203 to 216 um).
The dry round (``make eco-top ECO_DRY=1 ECO_THREADS=2 ECO_TOP_ROUND=e5dry``)::

    ECO Vt swaps on the failing paths: 413 cells to SLVT
    ECO swapped setup SS   -34.0 ps (11 failing), setup FF   205.1, hold SS    11.2, hold FF     1.3 (0 failing), SLVT 4.48%
    ECO buffer beside u_partition_3/stat_phase[13] (net stat_phase\[13\], edge 219.2 ps), pass 1
    ECO buffer beside u_partition_3/stat_phase[4] (net stat_phase\[4\], edge 184.6 ps), pass 2
    ...
    ECO weak drivers given a buffer: 9
    ECO isolated setup SS   -14.1 ps (6 failing), setup FF   205.1, hold SS    11.2, hold FF     1.3 (0 failing), SLVT 4.49%
    ECO after  setup SS    -4.8 ps (1 failing), setup FF   205.1, hold SS    11.2, hold FF     1.3 (0 failing), SLVT 4.50%
    ECO round e5dry: 439 cells touched, 439 of 76226 since the frozen level (cap 3049)

The swaps took 41 of the 52 endpoints; the buffers beside eight partition
pins and one register took 20 ps off the worst path. The figures after
the buffers mix estimates on their new nets with extracted parasitics on
the rest, so they are not measured. What is left at -4.8 ps is
``u_partition_3/stat_phase[9]`` into the estimator's ``window_phase[34]``:
the top's BUFx12f at the pin drives 25.2 fF of wire to the band, and the
XOR2x2 at its end takes 68.9 ps. The round raises such nets to M4 and up
when most of their wire lies below M4 (24 nets here), whose gain shows
only once they are routed and extracted.

A first routed try on T22 of the round before the buffer passes (E4's
database with four buffers) stopped in detailed routing, 28 minutes in::

    [ERROR DRT-1231] Pin g_polarization\[0\].u_estimator/u_reciprocal/mantissa_complement\[0\]$_DFF_P_/SE does not have access point
    ECO detailed route stopped: DRT-1231
    ECO ERROR detailed route failed

The error carries no net name, so the round's retry never started; it now
reads the pins from its own log, removes their nets' wires and routes
again, as the kit's notes advise.

S25: the top's first round in make signoff (``b20dab1``)
--------------------------------------------------------

S25's ECO revision (``runs/top_route.rst``) ran the round of ``b20dab1`` on
its base top (built as T20) with that top's sign-off parasitics and the ECO
partition's views, as ``make eco-top`` inside ``make signoff``. At 888.9 ps
it starts 32.0 ps short on 51 endpoints::

    ECO before setup SS   -32.0 ps (51 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 3.94%
    ECO nets raised to M4 and up: 20
    ECO Vt swaps on the failing paths: 411 cells to SLVT
    ECO swapped setup SS   -32.1 ps (9 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.48%
    ECO buffer beside u_partition_3/stat_phase[13] (net stat_phase\[13\], edge 220.6 ps), pass 1
    ...   (six partition pins in three passes)
    ECO isolated setup SS    -5.9 ps (4 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.48%
    ECO after  setup SS    -3.3 ps (1 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.50%
    ECO round eco1: 435 cells touched, 435 of 76226 since the frozen level (cap 3049)

Its routing of 41 nets stopped once on the pin E4 had met::

    [ERROR DRT-1231] Pin g_polarization\[0\].u_estimator/u_reciprocal/mantissa_complement\[0\]$_DFF_P_/SE does not have access point
    ECO detailed route stopped: DRT-1231
    ECO wires removed from net15853; routing again

and the second try ran its six passes (800, 514, 513, 259, 257, 257 and 257
violations). The 257 that the router left are its own spacing markers on
M1 and M2 between clock nets that the round did not touch (the ``axi_clk``
delay chain at the clock root and leaf nets of the tree) and the rails;
sign-off's routing check reads no router violation on the final database
and the kit's DRC deck none. Verdicts::

    PASS eco top-build: exit 0, 2868 s
    FAIL eco top-run: exit 1, 1420 s
        SIGNOFF FAIL kearney_sdm_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
        fail setup/func/SS: -0.002746 ns (at least 0), u_partition_3/stat_phase[9] to
          g_polarization[1].u_estimator/window_phase[34]$_SDFFE_PN0P_/D; 1 of 10863 endpoints miss, by 0.002746 ns in all
    PASS eco scan-top: exit 0, 830 s   (19 of 19 chains)
    PASS eco targets: exit 0, 15 s     (SLVT 4.5% at the top, 2.2% in the partition)

The round took setup from -32.0 ps to -2.7 ps at SS, one endpoint short:
the path E5's dry round had left at -4.8 ps, where the top's BUFx12f at
``u_partition_3/stat_phase[9]`` drives 25 fF of wire to the band. Everything
else passes: hold +1.8 ps at FF and met at every corner, setup +164.0 ps at
TT and +226.8 ps at FF, equivalence to the frozen netlist, the frozen
ports, logic, pins, pin order, outline and clock tree (6 cells added, 429
resized, 424 of them Vt swaps, 2 moved, 183 nets routed again), the cap
(0.57% of the cells against 4%), IR drop 1.67%, 182.1 mW, no router or DRC
violation, LVS clean. The touched cells are in
``eco/kearney_sdm/eco1.tsv``.

L2: the estimator loop's stages at 888.9 ps on S25's ECO databases
-------------------------------------------------------------------

``make loop-slack`` with ``LOOP_PARTITION_ODB`` and ``LOOP_TOP_ODB`` set to
the ECO rounds' final databases (``eco1`` of each level), the ECO
revision's functional constraints (``build/eco/sdc``), propagated clocks
(``LOOP_CLOCK_TREE=1``) and the ECO partition's slow view at the top, in
S25's tree at ``e22dfb6``. The script times placement estimates of the
wires, not the routed parasitics; sign-off's slack check, which passes
every loop path of both ECO databases (the top's one miss is not a loop
edge), is the measured figure. Setup slack at SS of each stage::

    LOOP_STAGE 0 41.5 input_valid$_SDFF_PN0_/D
    LOOP_STAGE 1 32.8 g_front[0].u_lane/product_i_1[5]$_DFF_P_/D
    LOOP_STAGE 2 54.5 g_front[1].u_lane/error_i_2[6]$_DFF_P_/D
    LOOP_STAGE 3 25.6 g_front[2].u_lane/energy_3[14]$_DFF_P_/D
    LOOP_STAGE 4 19.2 g_front[1].u_lane/phase[21]$_DFF_P_/D
    LOOP_STAGE 5 25.4 u_interval_sum/stat_energy[20]$_DFF_P_/D
    LOOP_STAGE 12 52.6 g_threshold[1].threshold_value[1]$_DFF_P_/D
    LOOP_STAGE 6 3.2 g_polarization[1].u_estimator/window_energy[20]$_SDFFE_PN0P_/D
    LOOP_STAGE 7 33.4 g_polarization[1].u_estimator/u_reciprocal/base[15]$_DFF_P_/D
    LOOP_STAGE 8 16.8 g_polarization[0].u_estimator/u_reciprocal/quotient_propagate[2]$_DFF_P_/D
    LOOP_STAGE 9 37.5 g_polarization[1].u_estimator/gate_mantissa[9]$_DFF_P_/D
    LOOP_STAGE 10 25.6 g_polarization[1].u_estimator/threshold_rows[63]$_DFF_P_/D
    LOOP_STAGE 11 32.2 g_polarization[1].u_estimator/threshold_product[30]$_DFFE_PP_/D
    LOOP_STAGE 12 56.0 u_partition_1/thr_energy[1]

Every stage is met at 888.9 ps; the least is edge 6 at the top (+3.2 ps,
the window sums from the partitions' statistics) and edge 4 in the
partition (+19.2 ps). The loop stays at 12 cycles: the RTL is the base's,
and S25's ``loop-latency`` step of the ECO revision passed (12 cycles in
all 215 intervals).

E6: a second round on S25's ``eco1`` (trial)
--------------------------------------------

``make eco-top ECO_TOP_ROUND=eco2 ECO_TOP_IN=.../eco1/6_final.odb
ECO_TOP_PARASITICS=build/signoff/kearney_sdm_eco1/parasitics
ECO_THREADS=8`` and then ``make eco-signoff-top ECO_TOP_ROUND=eco2`` in
S25's tree, at ``b20dab1`` for the round. It is a trial beside ``make
signoff``, which runs one round a level, so its touched-cell list stayed in
that tree. The round found no LVT or RVT cell and no weak pin left on the
one failing path, resized three buffers, and moved one gate towards its
driver::

    ECO before setup SS    -2.7 ps (1 failing), setup FF   208.5, hold SS    12.9, hold FF     0.6 (0 failing), SLVT 4.50%
    ECO moved u_pilot_unit/_3394_ (AO21x1_ASAP7_75t_SL) next to u_pilot_unit/_3346_ (AO31x2_ASAP7_75t_SL): 23.4 um, its edge 51.3 ps
    ECO after  setup SS    -2.7 ps (1 failing), setup FF   208.5, hold SS    12.9, hold FF     0.6 (0 failing), SLVT 4.50%
    ECO round eco2: 4 cells touched, 438 of 76226 since the frozen level (cap 3049)

Its routing of 9 nets ended with no violation (197, 170, 179, 0). Sign-off
made it worse::

    FAIL  slack        35 of 36 items passed, 114 s
        fail setup/func/SS: -0.017464 ns (at least 0), u_pilot_unit/square_y_in_phase[4]$_DFF_P_/QN to
          u_pilot_unit/metrics_y[0]$_DFFE_PP_/D; 21 of 10863 endpoints miss, by 0.2104 ns in all

All four cells lie on the pilot unit's paths from ``square_y_in_phase[4]``,
which had 0.7 to 3.4 ps to spare and lie within the round's 10 ps margin:
the moved gate's nets and the resized buffers' nets were timed on the
start's parasitics or on estimates, and once routed they cost those paths
up to 20 ps. The round's "after" line says so of moved cells, but a round
that touches only a few cells on marginal paths cannot tell its gain from
its loss before routing. ``stat_phase[9]``'s path was not touched. What the
next attempt needs: the move step off for paths that are met, and the wire
from ``u_partition_3/stat_phase[9]`` to the band split by a buffer placed
midway and timed on its routed parasitics.

E7: a repeater on the ``stat_phase[9]`` wire (trial, ``3d7d043``)
-----------------------------------------------------------------

In S25's ``eco1``, the buffer that the base flow put at
``u_partition_3/stat_phase[9]`` (``place14895``, at the partition's north
edge) drives 90 um of wire to five loads in the estimator of polarization 1;
read on S25's sign-off parasitics::

    Fanout    Cap   Slew  Delay   Time   Description
     1    3.7   26.0  472.6  892.0 v u_partition_3/stat_phase[9] (sdm_partition)
     5   25.2   19.2   21.7  914.9 v g_polarization[1].u_estimator/place14895/Y (BUFx12f_ASAP7_75t_SL)
                85.0   27.6  942.4 v g_polarization[1].u_estimator/_08954_/A (XOR2x2_ASAP7_75t_SL)
     2    1.4   18.1   42.7  985.1 v g_polarization[1].u_estimator/_08954_/Y (XOR2x2_ASAP7_75t_SL)

The wire takes 27.6 ps and leaves an 85 ps edge, after which the XOR takes
42.7 ps. The round gained a step after the buffers beside weak pins: a net
on a failing path whose wire from driver to load takes 20 ps or more
(``ECO_REPEAT_WIRE``) over 40 um or more (``ECO_REPEAT_LENGTH``) gets a
BUFx12f midway, which takes the loads nearer that load than the driver. At
the top, cells now move only for paths that fail (``ECO_TOP_MOVE_SLACK`` 0,
after E6); the partition keeps the setup margin there, and a dry run of its
round with the new script listed S25's 38 cells again.

The trials ran in S25's tree on its base databases, as ``make eco-top
ECO_THREADS=8`` (the thread count of ``make signoff``) with rounds ``eco3``
to ``eco5`` and touched-cell lists outside the repository, then ``make
eco-signoff-top``.

The first attempt took nets within the 10 ps setup margin. It put repeaters
on four nets, three of them on met paths (a pilot unit wire, two wires of
the configuration inputs), and the round stopped: the new nets carry no
wire until routed, so their loads' arrivals lost the wire's delay, and hold
at FF read -25.2 ps, which extracted parasitics cannot repair::

    ECO repeated setup SS    -4.2 ps (1 failing), setup FF   208.3, hold SS    11.2, hold FF   -25.2 (5 failing), SLVT 4.49%
    ECO ERROR hold needs buffers, which these parasitics do not allow: run with ECO_PARASITICS=global_route

Only failing paths qualify now, and each load that a repeater takes must
have the wire's delay plus 20 ps of hold slack (``3d7d043``). The round
``eco3`` then placed two repeaters and kept hold at the start's::

    ECO repeater on u_pilot_unit/net15383: u_pilot_unit/wire15384/Y to u_pilot_unit/place12760/A, 38.8 ps of wire over 141 um, 1 loads taken, at 17.6 172.4
    ECO repeater on g_polarization\[1\].u_estimator/net14894: g_polarization[1].u_estimator/place14895/Y to g_polarization[1].u_estimator/_08954_/A, 29.5 ps of wire over 90 um, 5 loads taken, at 279.2 192.7
    ECO repeated setup SS    -4.2 ps (1 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.49%
    ECO setup step: 419 touched, worst -4.2 ps
    ECO setup step: 436 touched, worst -1.2 ps
    ECO after  setup SS    -1.2 ps (1 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.50%

Sign-off of ``eco3`` passed every check but slack. ``window_phase[34]`` was
met; four of the pilot unit's endpoints missed::

    FAIL  slack        35 of 36 items passed, 156 s
        fail setup/func/SS: -0.004105 ns (at least 0), u_pilot_unit/square_y_in_phase[4]$_DFF_P_/QN to u_pilot_unit/metrics_y[0]$_DFFE_PP_/D; 4 of 10863 endpoints miss, by 0.01319 ns in all

That path is ``eco1``'s but for one cell: the setup repair, working to the
10 ps margin, made ``u_pilot_unit/place12762`` a BUFx16f for a path that
the round read at +4.0 ps, and in its own timing already took the path to
+0.3 ps. Once routed, the buffer's two nets came out 12 ps slower (cap in fF, slew, delay and arrival in ps)::

    eco1:  19.1   25.8   93.6 1307.0 v u_pilot_unit/wire15383/Y (BUFx16f_ASAP7_75t_SL)
           10.9   16.5   44.3 1351.3 v u_pilot_unit/place12762/Y (BUFx12f_ASAP7_75t_SL)
           24.8   14.7   34.7 1386.0 v u_pilot_unit/rebuffer15443/Y (BUFx12f_ASAP7_75t_SL)
                                 7.9   slack (MET)
    eco3:  19.5   25.9   93.7 1307.0 v u_pilot_unit/wire15383/Y (BUFx16f_ASAP7_75t_SL)
           11.9   16.3   48.6 1355.6 v u_pilot_unit/place12762/Y (BUFx16f_ASAP7_75t_SL)
           24.8   15.9   42.4 1398.0 v u_pilot_unit/rebuffer15443/Y (BUFx12f_ASAP7_75t_SL)
                                -4.1   slack (VIOLATED)

E8: the top's round without setup repair (trial, stopped)
---------------------------------------------------------

The round ``eco4`` left out the setup repair at the top. Its own timing
read -4.2 ps at ``window_phase[34]`` through ``u_partition_3``,
``rebuffer15465``, ``_08886_`` and ``place13454`` (a BUFx3 that the repair
had made a BUFx6f in both ``eco1`` and ``eco3``), on extracted wires that
the round had not touched, so its sign-off would have read about the same.
The run was stopped during routing.

E9: the top's setup repair to a 2 ps margin (trial, ``0695249``)
----------------------------------------------------------------

The repair now works to ``ECO_TOP_REPAIR_MARGIN`` (2 ps) at the top, so
that paths met by more than that keep their cells; the partition keeps the
10 ps margin with which its round was signed off. The round ``eco5``
repeated ``eco3``'s steps up to the repair, which then resized three
buffers of the estimator of polarization 1 (``place13454``, ``place14914``,
``place14917``, each resized by ``eco3`` too) and nothing in the pilot
unit::

    ECO setup step: 419 touched, worst -4.2 ps
    ECO setup step: 428 touched, worst -1.2 ps
    ECO setup repair makes no further progress
    ECO after  setup SS    -1.2 ps (1 failing), setup FF   208.3, hold SS    11.2, hold FF     0.7 (0 failing), SLVT 4.49%
    ECO round eco5: 428 cells touched, 428 of 76226 since the frozen level (cap 3049)

428 cells: 417 Vt swaps, 6 buffers beside partition pins, 2 repeaters, 3
resized buffers (0.56% of the top's 76,226 standard cells). The routing of
41 nets stopped once on ``net15853`` (DRT-1231, as in S25) and ended on
the retry. Sign-off of ``eco5`` passed every check it reached, slack
among them::

    PASS  slack        36 of 36 items passed, 152 s

with setup +1.5 ps at SS and hold +1.8 ps at FF (``timing/func``), and
lock, placement, size, grid, design, structure, bench, parasitics,
electrical, macros, equivalence, corners, crossings, coverage and frozen
also passed. The run was stopped there, before DRC, LVS, IR drop, power and
mutants, to leave the cores to S26, which builds the same round from the
same databases in ``make signoff`` and judges it whole.

S26: the release run's top round (``0695249``)
----------------------------------------------

S26 (``runs/README.rst``) built the base revision again, with every figure
of S25 repeated, and ran the round of ``0695249`` on it as ``eco1`` in
``make signoff``. Its lines equal E9's, round for round: 428 cells, the
same two repeaters and three resized buffers, the same DRT-1231 retry on
``net15853``. Sign-off read setup +1.5 ps at SS and hold +1.8 ps at FF,
and failed on one item alone, the ``signoff/pending`` row for this top's
slack, which sign-off requires removed once nothing fails under it::

    FAIL  slack        36 of 37 items passed, 142 s
    SIGNOFF FAIL kearney_sdm_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

With the row removed (``c2bc575``), the step ran again on S26's databases
(S26b) and passed whole::

    PASS eco top-run: exit 0, 1407 s
        SIGNOFF PASS kearney_sdm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

IR drop 1.67%, 182.1 mW over the workload, routing, DRC, LVS, equivalence
to the frozen netlist and the frozen comparison clean, 0.56% of the top's
standard cells touched.
