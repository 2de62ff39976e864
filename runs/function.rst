Function sign-off runs
======================

S2 and S3 are ``signoff run --only design,bench,coverage,mutants`` at both
levels. The partition is tested where it stands, as ``dut.u_partition_0`` of
the top's bench, so its bench figures are the top's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``SLIP_STATES``
     - Bench
     - Coverage top, lines / branches
     - Mutants top, all / control
     - Mutants partition, all / control
   * - S2
     - ``de3be60``
     - 2
     - 10 of 10 runs
     - 100% / 99.3%
     - 29 / 30, 19 / 20
     - 30 / 30, 19 / 20
   * - S3
     - ``5d38cab``
     - 1
     - 10 of 10 runs
     - 100% / 99.1%
     - 28 / 30, 19 / 20
     - 30 / 30, 19 / 20
   * - S4
     - ``e3892b8``
     - 1
     - 10 of 10 runs
     - 100% / 99.1%
     - 28 / 30, 19 / 20
     - 30 / 30, 19 / 20
   * - S5
     - ``20902a2``
     - 1
     - 11 of 11 runs
     -
     - 28 / 30, 20 / 20
     -

The workload run prints ``FIGURE symbols_per_cycle 16.000``. The ten runs take
about 3 s of simulation together.

Survivors
---------

S3 leaves these mutants alive::

   survivor 1 (all): rtl/sdm_delay_buffer.sv:64: u_partition_3.u_delay_buffer.read_issue
     stuck at 1 in 'read_issue && read_address[7]'
   survivor 15 (all): rtl/sdm_slip_states.sv:42: bit 0 of a constant inverted in
     'pilot_ok_current ? metrics_current[5*s +: 5] : 5'd0'
   survivor 107 (control): rtl/kearney_sdm.sv:241: u_framing.beat_is_pilot stuck at 1
     in 'input_valid && beat_first && beat_is_pilot'

Survivor 1 changes ``llr_data`` only while ``llr_valid`` is low, which the
interface leaves unspecified. Survivor 107 makes the pilot unit measure unmarked
first beats, whose intervals are never pilot-ok, so their metrics are never
used. Survivor 15 adds 1 to every pilot metric of an interval without a usable
pilot. With two slip states the ``slips`` run catches it (S2), because the
offset moves the second state's weight. With one state the offset is the same
for every state and can't change which state is chosen, so no input reaches it.

S4 is ``signoff run --only coverage,mutants`` at both levels after the
partition's configuration registers lost their clock gates (partition
coverage 100% / 98.4%). It leaves survivors 1 and 15 as above, and two new
ones::

   survivor 107 (control, top): rtl/sdm_partition.sv:290: 'back_sample &&
     back_sample_bank == 1'(b)' stuck at 1 as the condition of 'if (...)', in the
     logic of u_partition_3.g_back_config[1].grid_value
   survivor 107 (control, partition): rtl/sdm_framing.sv:83: bit 3 of
     'position + 4'd1' inverted in 'if (beat_last) begin', in the logic of
     u_framing.position

The first loads the back end's bank-1 grid step on every cycle. No run changed
the configuration part way through a bank-1 interval on the read side, so the
new run ``config_midinterval`` pauses the stream at each position of an
interval, on both parities, and rewrites GRID or PRIOR in the pause. S5 is the
bench and mutant check of the top with that run added, before it was committed
(a copy of the design file with the one line, on 2 cores): all eleven runs pass,
and mutant 107 is caught by ``config_midinterval``. The partition's survivor
changes bit 3 of its framing copy's beat position on every beat after the
first. The partition reads the position only through ``beat_first`` (its
length and pilot-position outputs are unconnected there), and the mutated
sequence 0, 9, 2, 11, and so on reaches zero again only after 16 beats, while
an interval has at most 15. No input of the partition can therefore show it,
but the prover did not decide it within its minute.

S13F is ``signoff run --only lock,design,bench,coverage,mutants`` of the top
on the rebalanced estimator loop (the RTL change after freeze below): bench
15 of 15, coverage and mutants pass, the model tests 33 of 33, the reset
check and ``make loop-latency`` (215 of 215 intervals at 12 cycles, and the
bad case fails at 11). Besides survivors 1 and 15 it leaves two in the new
estimator RTL::

   survivor 6 (all): rtl/sdm_carry_save.sv:28: bit 8 of 'current[g+1] & current[g+2]'
     stuck at 1, in the logic of g_polarization[1].u_estimator.u_threshold_tree.u_carry_save.sum
   survivor 97 (control): rtl/sdm_estimator.sv:298: g_polarization[0].u_estimator.stage[7]
     stuck at 1 as the condition of 'if (stage[7]) begin', in the logic of
     g_polarization[0].u_estimator.gate_constant

Survivor 97 loads the gate constant on every cycle. It is read only in the
cycle after edge 7, when it still holds the value loaded at edge 7, so no
input can show the change. Survivor 6 adds 512 to polarization Y's threshold
product, which moves the threshold only when the product lies within 512 of
a step, and shows only if a symbol's error energy falls at the threshold.
Random traffic rarely does both. The bench run ``thresholds`` was added for
it: a noise sweep over eight noise levels and gate constants from 0.75 to
15.94, then intervals whose error energies are chosen from the model, with
one symbol exactly at the threshold in force and the next above it, at grids
16 and 2 on both polarizations. It passes on the RTL (top 16 of 16 items,
partition 15 of 15), fails on the mutant (``BENCH FAIL thresholds: 6
errors``, COUNT of polarization Y off by 1 to 6), and S13M (``--only
bench,mutants`` of the top with the run added) reports mutant 6 caught by
it, 28 of 30 and 19 of 20, with survivors 1, 15 and 97 left.

Faults found by the bench
-------------------------

The bench, written from the specification, found these in the RTL; each has a
directed case in the run named:

- The record broadcast fell behind at full rate after two displaced markers
  three intervals apart, because a record fetch waited for the previous record
  to be formed (``pilots``).
- LATE counted each late interval once per polarization (``pilots``).
- After a core reset, a record word written before the reset could be taken
  as current when its tag matched (``pilots``).
- The pilot-metric write used an indexed part-select that Yosys wrote with a
  negative base, so the mutant runs could not start.
