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
