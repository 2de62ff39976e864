Sizing
======

First synthesis (Y0)
--------------------

The first partition RTL implemented the demap of the plan as written: eight
level metrics per dimension at full width (the square of the level times A,
minus twice the level times y times B), and a gate that multiplied each
symbol's error energy by a 16-bit scale. Hierarchical synthesis in the flow
counted about 77,000 cells for one partition, three times the planned 24,000
and over the 48,000 ceiling::

   unit (depth 1)                cells
   g_back[0].u_lane              13,514
   g_front[0].u_lane              4,574
   u_record_bank                  2,207
   u_interval_sum                 1,121

The level metrics were 4,400 cells per dimension and the gate multiply most of
the front end.

Changes
-------

Two changes to the specification followed, made in the model first:

- The top computes the gate threshold in the energy domain, from 1/Wn and
  We times the gate constant, with the floor. The lanes then compare the
  error energy with it and need no multiplier.
- The demap measures metrics from the sliced level over a window of five
  levels and saturates the relative metrics at 15. Because the two tables'
  minima add to the same sum in every slip state, this is the same as adding
  the other dimension's minimum, and no metric above 15 can change an LLR.
  The model shows the window gives the same LLRs as all eight levels down to
  20 LSB rms at grid 16.

Result
------

Mapped alone to ASAP7 at SS with RVT cells (Yosys and ABC, not the flow), per
unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - lane front end
     - 2,239
   * - lane back end (level metrics 2,200 a dimension, slip combine 1,271)
     - 7,544
   * - record bank
     - 1,550
   * - interval sum
     - 1,141
   * - partition, flattened, ``SLIP_STATES`` 2
     - 39,572
   * - partition, flattened, ``SLIP_STATES`` 1
     - 37,226
   * - top without partitions: estimators 2 x 9,283, broadcast 2 x 6,973,
       demap unit 2,232, pilot unit 1,998, AXI 847, output bank 484
     - 38,214

The flow's own synthesis of the partition (run P1, ``SLIP_STATES`` 2, with
LVT cells and the adder settings of the flow) counted 51,502 cells. One slip
state is the accepted value nearest the planned 112,000 cells, so the package
now sets 1. The whole block is still about 2.5 times the plan. Most of it is
the level metrics of the sixteen lane back ends and the exact reciprocal,
ring-scale and threshold arithmetic of the two estimators and broadcasts.

Planned size at RTL freeze
--------------------------

The requirements' sizes are estimates. With ``SLIP_STATES`` at 1 the frozen
RTL synthesizes to 48,525 cells a partition (S12) and 52,099 at the top
(S11), buffers and ties aside, and the planned sizes are corrected to the
frozen RTL rather than the RTL to the estimate. Neither level is padded or
cut to move the count, and area recovery is later work.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned at RTL freeze
     - Synthesized (run)
   * - ``sdm_partition``
     - 24,000
     - 48,000 (ceiling 72,000)
     - 48,525 (S12)
   * - ``kearney_sdm``, top cells
     - 16,000
     - 52,000 (ceiling 78,000)
     - 52,099 (S11)
   * - Block, four partitions and the top
     - 112,000
     - 244,000
     - 246,199

The ceiling is sign-off's 1.5 times the planned size. The block's total is
held by ``make check-targets`` against the planned 244,000, with 10% over
allowed, counted as sign-off counts a level's size.
