ECO trial on P8 at 888.9 ps (eco_trial)
=======================================

Before the real rounds run on the rebuilt base revision, we ran an ECO
round of ``eco/round.tcl`` on P8, the partition signed off at 927.5 ps in
S12, to learn what the round's tools can do within the cell cap and what
they cost. It ran as ``make eco-partition ECO_PARTITION_ROUND=eco_trial
ECO_PARTITION_BASE=p8 ECO_BUDGET=1800`` with S12's parasitics, on three
threads, into the flow variant ``eco_trial``. Its touched-cell list and
total stayed in ``build/eco/trial``, because P8 is not the frozen level.

Where P8 stands at 888.9 ps
---------------------------

Sign-off on P8 with the ECO configuration and constraints (``signoff run
signoff/sdm_partition_eco.toml -D variant=p8 -D frozen=p8 --only slack``)
misses setup by a little::

    fail setup/func/SS: -0.001179 ns (at least 0), sym_valid to
      g_back_config[0].prior_setting[11]$_DFFE_PP_/D; 6 of 8822 endpoints miss,
      by 0.005078 ns in all
    figures: period_ns=0.8889 setup_slack_ns=-0.001179 hold_slack_ns=0.007472

The 38.6 ps that the period loses do not reach the register-to-register
paths, which the flow repaired with a 40 ps margin. What fails is the input
path from ``sym_valid``, whose budget is 60% of the period, into the prior
registers of the back-end configuration. The round's own session, with both
corners loaded, reads these port paths about 4 ps worse than sign-off does
(-5.2 ps on 31 endpoints), and every one of the 31 starts at ``sym_valid``.
Of the 225 endpoints within 40 ps, 105 start at a port.

The worst path is already fast in cell terms. All 68 cells that drive on the
failing paths are SLVT, mostly of drive 1 or 2, so a Vt swap has nothing to
give there. The time goes into a decode of ``sym_valid`` that fans out
through three ``BUFx12f`` to 16 ``NOR2x1`` loads, one per prior register::

    533.3  830.1 v input external delay
     18.5  853.1 v input2363/Y (BUFx6f_ASAP7_75t_SL)
     34.8  907.6 ^ u_read_framing/_084_/Y (NAND2x2_ASAP7_75t_SL)
     40.3  975.0 v _1331_/Y (AND2x2_ASAP7_75t_SL)
     55.1 1050.2 v rebuffer6443/Y (BUFx12f_ASAP7_75t_SL)
     12.4 1086.3 ^ _1409_/Y (NOR2x1_ASAP7_75t_SL)
     -5.2   slack (VIOLATED)

The repair and its parasitics
-----------------------------

The resizer needed four attempts before it ran on the routed database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What the tool said
     - Change
   * - Incremental global route opened before the repair
     - ``RSZ-0074 Failed to build tree from global routes for pin '_1331_/Y'``
     - Open it after the repair
   * - Extracted parasitics, buffering allowed
     - Crash in ``GlobalRouter::getPinGridPositions`` from ``BufferMove``
     - Buffering only with global-route parasitics
   * - Placement estimate, then the extracted parasitics
     - ``EST-0104 inconsistent parasitics state``
     - No estimate ahead of the extracted parasitics
   * - Extracted parasitics, Vt and sizing only
     - Crash in ``GlobalRouter::addDirtyNet`` from ``swapMaster``
     - A full global route before the extracted parasitics are read

With global-route parasitics (``ECO_PARASITICS=global_route``, a dry run) the
repair starts from a picture 25 ps worse than extraction (-30.5 ps on 79
endpoints) and works on it. It swapped the Vt of 745 cells, upsized 91 and
inserted 12 buffers, 837 cells in all and the SLVT share from 2.14% to
3.50%, and ended at -36.2 ps in that same picture, since nothing it may do
shortens the ``sym_valid`` decode. With the extracted parasitics (the
default, Vt swaps and sizing only) it upsized 21 cells and swapped none::

    [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    ECO after  setup SS   -11.1 ps (48 failing), setup FF   107.6, hold SS    21.0, hold FF    10.2 (0 failing), SLVT 2.14%
    ECO round eco_trial: 21 cells touched, 21 of 54374 since the frozen level (cap 2174)

Those are the 16 ``NOR2x1`` loads of the decode (to ``NOR2x2``), its
``AND2x2`` and three buffers in front of it. The -11.1 ps mixes extracted
parasitics on the untouched nets with global-route estimates on the 48 nets
of the resized cells, so it is not a measured figure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - At 888.9 ps
     - P8, sign-off
     - P8, round session
     - eco_trial, round session (estimate)
   * - Setup at SS
     - -1.2 ps, 6 endpoints
     - -5.2 ps, 31 endpoints
     - -11.1 ps, 48 endpoints
   * - Setup at FF
     - +114.9 ps
     - +111.7 ps
     - +107.6 ps
   * - Hold at SS
     - +18.1 ps
     - +21.0 ps
     - +21.0 ps
   * - Hold at FF
     - +7.5 ps
     - +10.2 ps
     - +10.2 ps
   * - Cells touched
     - 0
     - 0
     - 21 of a cap of 2,174
   * - SLVT share
     - 2.14%
     - 2.14%
     - 2.14%

What the cap buys
-----------------

On P8 the cap is not what limits the round. The cap is 2,174 cells (4% of
P8's 54,374 standard cells; 4% of the 45,367 synthesized cells would be
1,814), and even the global-route repair used 837. The limit is the
``sym_valid`` decode: its cells are SLVT already, and only a buffer tree
built for its 16 loads or a larger share of the period for ``sym_valid``
would shorten it. Vt swaps have plenty of room, since P8 holds 2.14% SLVT
against the cap of 32%, and they need no new routing.

Routing and what was not checked
--------------------------------

The round destroyed the wires of the 48 nets of the resized cells and gave
the rest to the incremental global route, which again made a guide for every
net (440,906 guides). The detailed router's pin access then took 13 minutes
on three threads, and its first pass was still running when this record was
written; in X1 each pass took 15 to 28 minutes on four threads. The trial's
routed database, its final report and GDS, and a sign-off run on it are
therefore not measured here, and its after figures above are the round's own
estimate. Equivalence, the frozen comparison, DRC and the estimator loop
stages were not run on the trial.

All figures here come from the trial of 21 December (``make eco-partition``,
variant ``eco_trial``, log ``eco_round.log`` in its log folder) and from the
sign-off run on P8 at the ECO period (``build/signoff/sdm_partition_eco_p8``).
