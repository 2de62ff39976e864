ECO round R1 on the partition at 888.9 ps (eco_partition)
=========================================================

R1 is the first timing ECO round of the ECO revision on ``sdm_partition``.
It starts from P10, the base revision rebuilt and signed off at 927.5 ps in
S15 (SIGNOFF PASS, setup +3.8 ps, hold +9.5 ps, equal to S13), and reads
S15's extracted parasitics. It ran as ``make eco-partition
ECO_PARTITION_ROUND=eco1 ECO_THREADS=3 ECO_ROUTE_ITERATIONS=4`` into the flow
variant ``eco1``, and was signed off whole into ``build/signoff/sdm_partition_eco1``, first
with ``make eco-signoff-partition ECO_THREADS=3`` and then, after a fix to
the ECO configuration, with the same command and ``--record``.

Where P10 stands at 888.9 ps
----------------------------

The slack check of the ECO configuration on P10 (``signoff run
signoff/sdm_partition_eco.toml -D variant=base -D frozen=base --only slack``,
the base slack run, in ``build/signoff/eco_base_slack``) misses setup at SS on
42 endpoints::

    fail setup/func/SS: -0.01052 ns (at least 0), sym_valid to
      g_back_config[0].prior_setting[3]$_DFFE_PP_/D; 42 of 8822 endpoints miss,
      by 0.1869 ns in all
    figures: period_ns=0.8889 setup_slack_ns=-0.01052 hold_slack_ns=0.009549

Every failing endpoint starts at ``sym_valid``: the priors of both back-end
banks (``g_back_config[*].prior_setting``) and the back-end grid step
(``back_grid``), whose enables are the back-end sample strobe decoded from
``sym_valid`` at the pins. The input arrives at 60% of the period after the
mean clock arrival (533.3 ps after 288.0 ps). The prior registers are clocked
36.5 ps earlier than that mean, and with the uncertainty and the setup time
this leaves 274.0 ps from the pin to D. The worst path takes 284.5 ps through
ten cells, every one of them SLVT already::

    0.5333 0.8213 v input external delay
    0.0189 0.8492 v input2363/Y (BUFx12f_ASAP7_75t_SL)
    0.0249 0.8741 v u_read_framing/place6306/Y (BUFx24_ASAP7_75t_SL)
    0.0313 0.9055 ^ u_read_framing/_084_/Y (NAND2x2_ASAP7_75t_SL)
    0.0276 0.9331 v u_read_framing/_085_/Y (AOI21x1_ASAP7_75t_SL)   slew 0.0795, 5.4 fF
    0.0387 0.9718 v _1331_/Y (AND2x4_ASAP7_75t_SL)
    0.0214 0.9932 v place5154/Y (BUFx12f_ASAP7_75t_SL)
    0.0498 1.0430 v rebuffer6454/Y (BUFx12f_ASAP7_75t_SL)
    ...
    -0.0105   slack (VIOLATED)

In placement terms the pin is on the south edge, the decode sits in the
middle of the partition (y = 104 to 112 um) and the prior registers in its
north-west corner (y = 152 to 161 um). Two things cost the time. The
decode's ``AOI21x1`` (``u_read_framing/_085_``, the largest AOI21 in the
library) drives its three loads over wires of up to 20 um on M2 and M3, back
south to the per-bank gates at y = 93 um, so its output edge is 79.5 ps and
the bank's ``AND2x4`` behind it takes 38.7 ps. After the bank gate, one
buffer drives about 75 um of M3 to the registers' fan-out buffers. The round's
log puts that wire at 19.3 ps for bank 0 (``net5153``) and 29.3 ps for bank 1
(``net5182``). Vt swaps have nothing to give on this path, and sizing little.

The fix
-------

``eco/round.tcl`` gained two steps for this round, each a plain sequence of
tool commands on the routed database, and keeps its sizing step.

Long wires on failing paths (``ECO_WIRE_DELAY``, 5 ps) were already written
but had not been run. A net on a failing path whose wire takes 5 ps or more,
and which runs mostly below M4, is marked as a clock net while the global
router routes it again, so that it gets the clock layers M4 to M6, and it is
a signal again for the rest of the round. Its first dry run crashed in
``est::estimate_parasitic_net`` (``EstimateParasitics::computeAverageCutResistance``),
which was meant to estimate the raised nets again. That call is gone, and the
raised nets keep S15's extracted parasitics inside the round. The round now
prints each raised net's global route, and after detailed routing how much of
it is still below M4::

    ECO long wire net5153: 19.3 ps, 93% below M4
    ECO long wire net5182: 29.3 ps, 94% below M4
    ECO long wire net5187: 35.7 ps, 85% below M4
    ECO long wire net5992: 67.8 ps, 92% below M4
    [INFO GRT-0237] Net net5153 global route wire length: 74.10um
            Layer M4   : 19.95um
            Layer M5   : 54.15um
    ECO nets raised to M4 and up: 8
    ...
    ECO raised net net5153 routed 1% below M4
    ECO raised net net5182 routed 0% below M4
    ECO raised net net5992 routed 29% below M4

Loads of slow drivers (``ECO_MOVE_SLEW``, 50 ps) is new. A gate on a failing
path whose output edge is slower than 50 ps gets each of its loads on those
paths that sits 5 um or more away moved next to it, if the load's other
inputs have 50 ps to spare. The moves are made after the incremental global
route opens, so that it routes the moved cells' nets again, and the detailed
placer then legalizes only the moved and resized cells (1.9 um at most). The
first version moved cells while it read the timing paths and crashed in
``PathExpanded``, so the candidates are now collected first::

    ECO moved place5191 (BUFx3_ASAP7_75t_SL) next to u_read_framing/_085_ (AOI21x1_ASAP7_75t_SL): 19.9 um, its edge 84.5 ps
    ECO moved place5183 (BUFx12f_ASAP7_75t_SL) next to _1434_ (NAND2x2_ASAP7_75t_SL): 11.9 um, its edge 57.2 ps
    ECO moved _1331_ (AND2x4_ASAP7_75t_SL) next to u_read_framing/_085_ (AOI21x1_ASAP7_75t_SL): 20.2 um, its edge 84.5 ps
    ECO moved clone6600 (BUFx6f_ASAP7_75t_SL) next to _1342_ (NAND2x2_ASAP7_75t_SL): 7.3 um, its edge 56.5 ps

The sizing step resized eight cells (NOR2 and NAND2 loads of the decode and
two fan-out buffers) and swapped the Vt of one inverter. The resizer works
there on the extracted parasitics, and after its first change it reports
``EST-0027 no estimated parasitics. Using wire load models``, so its own
slack moved from -11.5 to -13.8 ps while it sized. The round's after line
keeps the start's parasitics on every raised net and moved cell, so it shows
none of the gain either::

    ECO before setup SS   -11.5 ps (49 failing), setup FF   108.4, hold SS    18.2, hold FF    11.4 (0 failing), SLVT 2.14%
    ECO after  setup SS   -13.8 ps (51 failing), setup FF   101.9, hold SS    18.2, hold FF    11.4 (0 failing), SLVT 2.14%
    ECO round eco1: 13 cells touched, 13 of 54337 since the frozen level (cap 2173)

Routing and sign-off
--------------------

The round destroyed the wires of 30 nets (the eight raised nets and the nets
of the moved and resized cells) and routed them again. The detailed router
took 33 minutes on three threads: pin access and the first pass took 14
minutes and left 165 violations, the next two passes 106, and the fourth and
last pass allowed ended with none. No net stopped on a pin without access
(DRT-1231). The flow's final report and GDS followed
(``eco-partition-finish``).

R1's sign-off run reads every figure from its own extraction. Both decode
branches gained 25 to 28 ps, and the worst endpoint is now the grid step,
which gained 7.4 ps only: ``place5191`` moved next to the AOI21 while the
bank-1 gate ``_1434_`` behind it stayed 19 um south, near the ``back_grid``
registers, so that branch now runs the 19 um from a ``BUFx3`` rather than
from the AOI21.

.. list-table::
   :header-rows: 1

   * - Endpoint, setup at SS
     - Base slack run (P10)
     - R1 sign-off
   * - ``g_back_config[0].prior_setting[3]``
     - -10.5 ps
     - +17.4 ps
   * - ``g_back_config[1].prior_setting[23]``
     - -9.3 ps
     - +16.0 ps
   * - ``back_grid[12]``
     - -4.3 ps
     - +3.1 ps

The first whole sign-off run of R1 (``make eco-signoff-partition``) passed
27 checks, slack, equivalence, frozen, routing and DRC among them, and failed
on power, IR drop and the record::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       6 of 6 items passed, 156 s
    PASS  slack        36 of 36 items passed, 460 s
    FAIL  power        2 of 3 items passed, 911 s
            fail period/core_clk: the workload test=workload runs core_clk at 0.928 ns,
            and the mode func signs it off at 0.8889 ns; pass the bench that period in power.workload
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sdm_partition_eco: run once with --record, and commit it
    SIGNOFF FAIL sdm_partition_eco (not signed off): 27 passed; failed: power, ir, record

The bench clocks the period of the design file (927.5 ps) unless it is given
another, so the ECO configuration now names the workload with
``+period_ns=0.8889`` under ``[power]``. The IR drop check had failed only for
want of that power. The ECO configuration had no row in ``runs/signoff.csv``
yet, so the second whole run, on the same database, was made with
``--record``, as S15 was::

    PASS  power        3 of 3 items passed, 790 s
    PASS  ir           2 of 2 items passed, 1103 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=37.088 period_ns=0.8889 setup_slack_ns=0.003052
      hold_slack_ns=0.009136 timed_endpoints=22356 exceptions=1 excepted_endpoints=0
      eco_touched_pct=0.031286
    SIGNOFF PASS sdm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its static IR drop is 0.703%, under the partition's share of 0.75%, at
37.1 mW. Every other figure equals the first run's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - At 888.9 ps
     - P10, base slack run
     - R1, sign-off
   * - Setup at SS
     - -10.5 ps, 42 of 8,822 endpoints
     - +3.1 ps (``back_grid[12]``)
   * - Setup at FF
     - +111.0 ps
     - +129.5 ps
   * - Hold at SS
     - +17.5 ps
     - +15.3 ps
   * - Hold at FF
     - +9.5 ps
     - +9.1 ps
   * - Cells touched
     - 0
     - 13 (8 resized, 1 Vt, 4 moved) of a cap of 2,173
   * - SLVT share
     - 2.14% (R1's round log, before)
     - 2.14% (R1's round log, after)
   * - Routing faults, DRC
     - none (S15)
     - none: 0 router violations, 0 DRC violations beyond the stock markers
   * - Verdict
     - SIGNOFF FAIL, slack failed (``--only slack``)
     - SIGNOFF PASS: 29 passed (second whole run, ``--record``)

The cap is 4% of P10's 54,337 standard cells. R1's sign-off reads its goal
at 0.031% (9 cells resized, 8 moved): it counts a resized cell that the
legalizer also shifted twice, and the round's list counts it once, as
resized. ``make eco-cap-bad`` was run once. Its damaged database swaps the
Vt of every twentieth cell, and the cap failed on it as it must::

    FAIL  goals        1 of 2 items passed, 0 s
            fail eco_touched_pct: 4.6304 (at most 4)
    eco-cap-bad: the cap failed as it must

``make eco-loop-slack-partition`` on R1's database (placement estimates, SS)
meets every estimator loop edge held by the partition, the worst by 19.2 ps::

    LOOP SLACK: worst 19.2 ps at edge 4

What failed or was not run
--------------------------

The round's own timing does not measure its moves and raised nets. Its
parasitics stay those of S15, since estimating one net again crashes and a
global-route estimate of the whole partition gives no wire at all to nets
inside one routing cell, so the gain is known only from R1's sign-off. R1
reached +3.1 ps at SS, short of the round's own 10 ps setup margin, on the
``back_grid`` branch that the moves lengthened. A second round can move
``_1434_`` and its fan-out buffers after ``place5191``.

``make eco-signoff-partition`` passes no ``--record``, so the record check
fails on a configuration without a row. The top's ECO configuration has the
same gap in ``[power]`` as the partition's had, and was not changed here.

The flow's final report of ``eco1`` reads -237.4 ps on the port paths,
because ``eco-partition-finish`` gives the flow the ECO constraints as
written, and the flow's report session does not mark the clock tree as built.
Its port delays then lose the mean clock arrival, so that report is not a
measure of R1. Sign-off, the round and the loop check all set it.

The views and abstract of R1 (``eco-partition-views``), the top's rounds and
flat timing across the hierarchy at 888.9 ps were not run.

Figures come from the base slack run (``build/signoff/eco_base_slack``),
S15 (``build/signoff/sdm_partition``), R1's round log (``eco_round.log`` in
the ``eco1`` log folder) and R1's sign-off run
(``build/signoff/sdm_partition_eco1``).

R3: the round again on P11
--------------------------

P11 is the base partition that S18 built in a fresh clone and S21 signed off
again, from P10's RTL and scripts. R3 ran the same round on it in S18's
clean tree at ``2f4a73f``, as ``make eco-partition-level ECO_THREADS=4`` (the
round, the flow's final report and GDS, and the round's views) followed by
``make eco-signoff-partition ECO_THREADS=4``. R2, an earlier start of the
same commands, was stopped by the machine's out-of-memory killer during the
round's routing, with two top flows running beside it, and left nothing.

The round's log reads P11 as R1 read P10 (before: -11.5 ps at SS on 49
endpoints, hold +11.4 ps at FF), and it touched the same 13 cells: its
touched-cell list ``eco/sdm_partition/eco1.tsv`` and the running total came
out byte for byte as R1 wrote them. The sign-off run::

    SIGNOFF PASS sdm_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    setup_slack_func_SS_ns 0.003052   (sym_valid to back_grid[12]$_DFFE_PP_/D)
    hold_slack_func_FF_ns  0.009136
    ir_drop_pct 0.7033, power_mw 37.09, port_skew_ns 0.0232, clock_slew_ps 48.05
    cells_resized 9, cells_moved 8, nets_rerouted 82; goals: die_area_um2, eco_touched_pct pass
    frozen: ports, logic, pins, pin_order, outline, clock_tree pass

These equal R1's. The record check passed this time (18 of 18 items): the
ECO configuration now has its row in ``runs/signoff.csv``. The round's views
(``eco-partition-views``) were written into the ``eco1`` variant, for the
top's rounds.

Figures: R3's round log (``eco_round.log`` in the ``eco1`` log folder) and its
sign-off run (``build/signoff/sdm_partition_eco1``), in S18's clean tree.

S25: the partition's round in make signoff (``b20dab1``)
--------------------------------------------------------

S25's ECO revision ran the round of ``b20dab1`` on its own base partition
(built as P11) with that partition's sign-off parasitics, as
``make eco-partition-level`` inside ``make signoff``. The round now swaps to
SLVT every LVT and RVT cell on a path within the setup margin whose pins
have 20 ps of hold slack (``runs/eco_top.rst``, E5), so it touched 38 cells
where R3 touched 13: the same 8 resized and 4 moved, and 26 Vt swaps
instead of one. The Vt swaps do not reach the worst path (the
``sym_valid`` decode, SLVT already), and the round's estimate read the
same -13.8 ps as before routing::

    ECO before setup SS   -11.5 ps (49 failing), setup FF   108.4, hold SS    18.2, hold FF    11.4 (0 failing), SLVT 2.14%
    ECO Vt swaps on the failing paths: 26 cells to SLVT
    ECO after  setup SS   -13.8 ps (51 failing), setup FF   101.9, hold SS    18.2, hold FF    11.4 (0 failing), SLVT 2.19%
    ECO round eco1: 38 cells touched, 38 of 54337 since the frozen level (cap 2173)

Its routing of 30 nets ended with no violation (``eco_route_drc.rpt`` empty).
Verdicts::

    PASS eco partition-build: exit 0, 961 s
    PASS eco partition-run: exit 0, 456 s
        SIGNOFF PASS sdm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS eco scan-partition: exit 0, 65 s   (4 of 4 chains)

Setup +3.1 ps at SS and hold +9.1 ps at FF in the functional mode, as R3;
IR drop 0.703%, 37.09 mW, port registers within 23.2 ps of the mean, clock
slew 48.05 ps; 34 cells resized (26 of them Vt) and 8 moved by the frozen
comparison, 0.077% of the cells against the cap of 4%; SLVT 2.2%.
