KEARNEY-SDM plan
================

KEARNEY-SDM is the soft demapper of one digital subcarrier of a 1.6T
coherent receiver. It takes dual-polarization, probabilistically shaped
64QAM symbols from carrier recovery, 16 a cycle, and gives the FEC six 5-bit
LLRs for each of them. On the way it measures the noise and the residual
phase over a window of 32 pilot intervals centered on each symbol, and it
weighs up to four quarter-turn slip states from the two pilots that bound
the symbol's interval. The block is built in ASAP7 at 1.078 GHz, and carried
to 1.125 GHz by timing ECO.

The design has two levels. ``sdm_partition`` is hardened once and placed
four times. ``kearney_sdm`` is the top, with the four partitions, the pilot
unit, one estimator and one record memory per polarization, the AXI4-Lite
registers and the port logic. What is seen at the ports and registers is
specified in the interface document, and the reference model in ``model/``
computes every LLR bit for bit from the rules below.

Data flow
---------

The clock follows from the symbol rate. The 138 GBd aggregate rate over 16
subcarriers is 8.625 GBd per subcarrier, and at 8 symbols a cycle per
polarization that is 1.078 GHz (927.5 ps). The 144 GBd rate of the ECO
revision gives 1.125 GHz (888.9 ps).

A beat of 16 symbols enters on the south edge. Each partition takes the four
lanes of one polarization that it owns, so partitions 0 and 1 see X and
partitions 2 and 3 see Y, and every partition sees one slip process and one
record stream. In a partition every lane has a front end and a back end with
a delay buffer between them:

::

   sym_data ──► front end ──► delay buffer (192 beats) ──► back end ──► llr_data
                   │                                           ▲
                   ▼ stat_*                              thr_* │ rec_*
                estimator ──► record memory ──► ring scales, states ──┘
                   ▲
   lane 0 pilots ──► pilot unit ──► record memory

The front end slices the symbol, forms its error energy and a phase term,
and adds both into interval sums when the symbol passes a reliability gate.
At the close of every interval the partition sends its sums to the top
(``stat_*``). The estimator of the polarization adds the sums of both its
partitions to window sums over 32 intervals, and from them makes a gate
threshold for the partitions (``thr_*``), a demap scale and a phase factor.
The pilot unit compares the two pilots of each aligned pilot beat with the
known pilot point in its four rotations. The record memory keeps, for every
interval, its sums, its pilot metrics, its framing and later the estimates
of the window centered on it.

One interval before an interval is read out, the top forms its record (the
likeliest slip states with their weights, nine ring scales, the beat count
and the pilot flags) and sends it to the polarization's two partitions
(``rec_*``). The back end demaps each symbol 192 beats after it entered,
with the record of its interval, and the LLRs leave on the north edge.

The delay buffer holds 64 bits a beat (four lanes of 16 bits) in two
``fakeregfile_128x64`` macros, 256 words in all. Every valid beat writes one
word and reads the word written 192 beats earlier, so 64 words are spare,
``llr_valid`` repeats the pattern of ``sym_valid``, and the stream never
stalls. Because nothing moves without an input beat, the last 192 beats wait
in the buffer while traffic stops.

Framing
-------

The framing runs identically in every partition and in the top. It counts
valid beats modulo 8, closes an interval on count 7, and realigns on a
displaced marker by restarting the count once per interval without closing
the interval. Intervals therefore last 8 to 15 beats, and the record of each
interval carries its length, so the back end switches records after exactly
that many beats. A displaced or missing marker costs the slip metrics of its
interval and nothing else. The interface document gives the cases and their
counters.

The top's copy runs one cycle behind the partitions. Its input registers sit
at the south pins, about 200 um from the band, so the band registers valid,
pilot, lane 0 of each polarization and the configuration it samples once
more (run T2 missed setup by 180 ps without that stage). The band still closes
each interval four cycles before the interval's statistics arrive, and the
status counters count one cycle later than the partitions' framing.

Arithmetic
----------

Every quantity is an integer. Below, y is a received value in LSB, H the
grid step, a = 2m - 7 the level of index m, and σ the noise rms per
dimension in LSB.

Levels and slicer
~~~~~~~~~~~~~~~~~

The slicer gives m̂, the number of m in 1 to 7 with y ≥ (2m - 8)H, so a value
on a decision threshold goes to the upper level. In hardware this is seven
compares against multiples of 2H. The Gray label of level m is m XOR (m >> 1).
Mirroring a level (m to 7 - m) flips only the most significant label bit,
which the demap uses for rotated states.

The ring of a sliced point is R = a_I² + a_Q², one of 2, 10, 18, 26, 34, 50,
58, 74 and 98 (indices 0 to 8). The points (1, 7) and (5, 5) share ring 5. A
quarter turn keeps the ring, so the ring can be taken before the slip state
is known.

Error statistics
~~~~~~~~~~~~~~~~

Per symbol the front end forms e = y - âH in each dimension, the error
energy ε = e_I² + e_Q², and the phase term

   u = c² - ((R ε) >> 1), with c = e_Q â_I - e_I â_Q.

For a pure rotation by a small angle θ the error is θH(-â_Q, â_I), so
c = θHR, c² = θ²H²R², ε = θ²H²R and (Rε) >> 1 = θ²H²R²/2. For white noise
alone c has the variance σ²R and ε the mean 2σ², so the second term removes
the noise part of c² on average, and u measures θ²H²R²/2 without bias. This
is the residual phase statistic.

Gate
~~~~

A data symbol enters the interval sums when

   ε ≤ T,

with T the gate threshold in LSB² that the partition holds for the
interval's parity. The estimator makes it from the window as

   T = max(floor, min(65535, G We / (16 Wn))),

with G the gate constant in Q4.4. We / Wn is the mean error energy of the
gated symbols, so the default G = 4.0 passes symbols up to four times the
mean. Comparing the energy with a threshold leaves the lanes without a
multiplier, and the one division per interval is done at the top.

After a core reset, while Wn is below MIN_COUNT and while the gate is
disabled, T is 65535, which passes every symbol because ε never exceeds
32,768. A noiseless window (We = 0) gives the floor. Without these two rules a
noiseless input drives the threshold to 0, no symbol passes once noise
returns, and the window never recovers (design review, DR-6).

Widths
~~~~~~

We size every sum from its worst case. An error is at most 128 in a
dimension, c is at most 1792 in magnitude, and an interval has at most 15
beats.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Quantity
     - Worst case
     - Bits
   * - ε
     - 32,768
     - 16
   * - u
     - -1,605,632 to 3,211,264
     - 23, signed
   * - Partition count, 4 lanes
     - 60
     - 6
   * - Partition energy
     - 1,966,080
     - 21
   * - Partition phase
     - ±192,675,840
     - 29, signed
   * - Interval count, energy, phase (both partitions)
     - 120, 3,932,160, ±385,351,680
     - 7, 22, 30 signed
   * - Window count Wn, energy We, phase Wu
     - 3,840, 125,829,120, ±12.3 × 10⁹
     - 12, 27, 35 signed
   * - We G
     - 32,086,425,600
     - 35

Estimator
~~~~~~~~~

At the close of interval j each window sum adds the interval's value and
subtracts that of interval j - 32, which it reads back from the record
memory. The leaving term is 0 until 32 intervals have been written after a
core reset, so the first windows use the intervals present and their count
(design review, DR-7).

The estimator takes two reciprocals, one of Wn for the gate threshold and
one of We for the demap scale. For a value V ≥ 1 the reciprocal starts from
k = floor(log2 V) and the 16-bit mantissa M, which is V shifted to put its
leading one at bit 15 (a right shift truncates). A 64-entry table indexed by
M[14:9] gives r0 = floor(2³¹ / (32768 + 512 i + 256)), the reciprocal at the
middle of each segment, with a relative error below 256/33024 (0.78%). One
Newton step

   t = M r0, d = (2³² - t) >> 16, r = min(65535, (r0 d) >> 15)

squares that error. Over all 32,768 mantissas r is within -0.0094% and 0 of
2³¹/M, so r ≈ 2^(16+k) / V.

For the gate threshold, Mn, kn and rn are the mantissa, exponent and
reciprocal of Wn. The estimator forms WG = We G, and its mantissa Mw and
exponent kw in the same way. Then

   P = Mw rn, T = min(65535, P >> (35 + kn - kw)),

and T is raised to the floor. P is about WG / Wn × 2^(31+kn-kw), so the
shift leaves G We / (16 Wn). WG has at most 35 bits, so the shift is never
below 1. The result is at most 0.013% and 1 LSB² below the exact ratio, for
example 511 for Wn = 100, We = 12,800 and G = 4.0. WG = 0 gives the floor,
and Wn = 0 always gives 65535.

With r1 and k the reciprocal and exponent of We, the demap path forms

   S0 = min(65535, (Wn r1) >> k) ≈ 65536 Wn / We = 32768 / σ²,

so S0 is 511 at σ = 8 LSB (Wn = 1000, We = 128,000), since the reciprocal is
never above 2³¹/M, and We = 0 gives 65535. The demap scale S_dm is S0, held
when Wn is below MIN_COUNT (4096 after reset). The phase factor is

   q = min(4095, (min(65535, (min(65535, Wu >> k) r1) >> 12) × PW) >> 10),

which is about 16 PW Wu / (1024 We). It is 0 when Wu ≤ 0 and held when Wn is
below MIN_COUNT. The demap scale and the phase factor of the window that ends
with interval j belong to the interval at its center, j - 15. They are
outside the estimator loop and may take as many cycles as the record memory
write allows.

Pilot metrics and slip states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We detect slips with pilots as in "Cycle Slip Mitigation in POLMUX-QPSK
Modulation", section 2. A pilot is unambiguous, because its value is known,
so comparing it with the known point shows whether the phase has moved to
another quadrant. We keep the comparison soft. For each of the four rotations
x·jˢ of the pilot point x the pilot unit takes the squared distance D_s
from the received pilot y, in LSB², and forms

   c_s = min(31, D_s >> shift).

The default shift of 6 makes one unit 64 LSB², the noise energy σ² at
σ = 8 LSB.

The slip-state model is that of "Fully-Parallel Soft-Decision Cycle Slip
Recovery", section 3, where the received symbol is x·exp(j(θ + πs/2)) plus
noise, the slip state s is a Markov process, and the two nearest pilots
weigh the states of the symbols between them. We use its max-log form with
at most one slip between two pilots. With C_a the metrics of the interval's
own pilot, C_b those of the next interval's pilot (each 0 when that pilot is
not usable) and SW the slip weight,

   W_s = min(C_a[s] + C_b[s], C_a[s] + SW + min C_b, min C_a + SW + C_b[s]),

less the smallest W_s and saturated at 63. The record keeps the
``SLIP_STATES`` states with the smallest (W_s, s). A slip between the
pilots gives two states of equal weight (the state before and the state
after), which is why we plan two states per symbol.

Ring scales
~~~~~~~~~~~

Residual phase noise hurts the outer rings most. The same paper matches the
phase noise to a Gaussian by moments (exp(jθ) as CN(μ, 1 - μ²) with
μ = exp(-σ_θ²/2)), which adds about E σ_θ² to the noise variance of a point of
energy E. The scale of a ring must therefore fall as its energy rises. Per
ring we form

   idx = min(63, (R q) >> 5), g = floor(4096 / (17 + 2 idx)), S_r = (S_dm g) >> 8,

so S_r ≈ S_dm · 16 / (17 + R q / 16). At q = 0 every ring gets 15/16 of
S_dm. The moment form adds E σ_θ² = H² R σ_θ² to the complex noise variance
2σ², so matching gives q = 136 H² σ_θ² / σ². With E[u] = H² E[R²] σ_θ² / 2
and q ≈ PW Wu / (64 We) ≈ PW E[u] / (128 σ²), the phase weight comes out as
PW = 34816 / E[R²], where E[R²] is taken over the sent points. That is 14
for uniform 64QAM and 27 near a Maxwell-Boltzmann factor of 0.023 (p(a) ∝
exp(-0.023 a²)), before the gate trims the largest errors. The factor is
coarse: q is 0 or 1 at 6 LSB of noise and 0.05 rad of residual phase at the
default settings.

Each ring then gets two amplitudes for the demap, with H taken when the
record is formed:

   A_r = min(131071, (S_r H²) >> 9), B_r = min(4095, (S_r H) >> 9).

For example, at σ = 8 LSB (Wn = 1000, We = 128,000), H = 16 and q = 0,
S_dm = 511, S_r = 479, A = 239 and B = 14.

Demap
~~~~~

For a received value y and level a the squared distance is (y - aH)². The
demap measures it against the sliced level â and only for the five levels
within two steps of it. With δ = y - âH and z = B δ, level m̂ + k (amplitude
â + 2k), for k = -2 to 2 and 0 ≤ m̂ + k ≤ 7, gets

   T(k) = ((4k² A - 4k z) >> 6) + P(â + 2k),

which is S_r ((y - (â + 2k)H)² - δ²) / 2¹⁵, the squared distance above that
of the sliced level over σ², in units of 0.5 nat. The shift is arithmetic
(floor). P(a) is the prior cost of the level's magnitude (PRIOR register). For
shaping p(a) ∝ exp(-ν a²) it is 2ν(a² - 1), rounded. For any A and B that a
record carries, δ lies in -121 to 120 and z, 4k²A - 4kz and T fit 20, 24 and
18 bits, all signed.

Each metric is then referred to the least of its window and saturated,

   T'(k) = min(15, T(k) - min T),

and levels outside the window or the grid count as 15. For each label bit b
and value v the lane keeps D(b, v), the least T' over the levels of the
window whose Gray label has bit b equal to v, or 15 if there is none.

The window saves area. Each dimension forms five metrics instead of eight,
from one multiply of B by an 8-bit δ, and the minimum trees work on 4 bits.
A level three or more steps from the sliced one is at least 5H from y, so
its metric is above 15 unless the noise is heavy (see below). Measuring from
âH also keeps the rounding of B, which is only 15 at σ = 8 LSB, away from
the large product a y.

A quarter turn maps (I, Q) to (-Q, I), so every slip state reads the same
two tables, swapped or mirrored:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - I from
     - Q from
   * - 0
     - T_I
     - T_Q
   * - 1
     - T_Q
     - T_I mirrored
   * - 2
     - T_I mirrored
     - T_Q mirrored
   * - 3
     - T_Q mirrored
     - T_I

Mirroring a table (m to 7 - m) flips only the most significant label bit,
so it swaps D(0, 0) with D(0, 1) and leaves the other bits alone. For each
kept state s with weight W_s, and for each output bit, the lane takes D(b, v)
of the table that the state puts in the bit's dimension and forms

   L_v = min over the states of min(15, D(b, v) + W_s), LLR = L_1 - L_0.

The first state has weight 0 and every window has a level at 0, so one of
L_0 and L_1 is 0. Saturating the other at 15 gives the same LLR as clamping
the difference to ±15.

In the exact 2-D max-log, the least metric over the points with one value of
a bit is the least metric of the bit's own dimension with that value plus the
least metric of the other dimension, plus the state weight. The other
dimension's least cancels within one state but not between states, so it
cannot simply be left out (design review, DR-1). A state only swaps and
mirrors the two tables, which keeps the least of each, so the two least
metrics add to the same sum in every state. Subtracting that sum from every
candidate changes no LLR, and it is exactly what referring each table to its
own least does. The referred tables therefore need no term from the other
dimension, and the demap equals the exact 2-D max-log over all 64 points and
all kept states of the saturated tables.

The review's case shows what the other dimension does. With S = 1, flat
priors, y = (0.8, -6.9) in level units, state 0 at weight 0 and state 1 at
weight 4, the I sign bit gets +43 (saturated to +15) from the per-dimension
minima of metrics that leave out y², and -3.2 from the exact max-log, where
0 is the likelier value when positive. The review quotes the same case with
the opposite sign. In integers (H = 16, S_r = 128, y = (13, -110)) our demap
gives -3.

The window gives the same LLRs as a demap over all eight levels of both
tables (the same metric, the other dimension's least added, and no
saturation before the clamp) whenever every level within 15 of its table's
least lies in the window. The model's tests measure how often the two differ
on 10,000 shaped symbols (ν = 0.023, priors 0, 0, 1 and 2, two states) at
H = 16, with the ring scales of the noise and q = 0:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 16 14 14

   * - σ (LSB)
     - SNR
     - A, B
     - Symbols with a level within 15 outside the window
     - Symbols with a changed LLR
     - LLRs changed
     - Largest change
   * - 8
     - 17.6 dB
     - 240, 15
     - 0
     - 0
     - 0
     - 0
   * - 20
     - 9.6 dB
     - 38, 2
     - 152
     - 0
     - 0
     - 0
   * - 24
     - 8.0 dB
     - 26, 1
     - 8,770
     - 1,135
     - 1,200 (2.0%)
     - 4

The window changes no LLR down to 9.6 dB. At 8.0 dB it changes 2% of the
LLRs, by at most 4.

The LLRs of the pilot symbols are 0.

The wait
--------

The window of interval k runs from k - 16 to k + 15. At full rate with
8-beat intervals and interval k starting at beat 8k, the last beat of k + 15
enters at beat 8k + 127. The window sums, the reciprocal and the record
memory write are done by about beat 8k + 150. The record is formed two
intervals ahead of use, at beat 8k + 175, and sent during the interval
before k, whose first beat is read at 8k + 184. The first beat of k is read
at 8k + 192. We fix the wait at 192 beats (24 intervals), which leaves about
25 cycles of margin at full rate and more with gaps (design review, DR-3).

The record of k (3 or more) is formed at the input beat that reads out the
last beat of interval k - 3, so that it reaches the partitions in time for
the readout of k even at full rate. The first three records are formed once
their window is done, or at an earlier deadline of their own. A record whose
window is not done at its deadline is formed late from the estimates left in
its slot, and LATE counts it. Only a run of displaced markers that makes 18
intervals last 192 beats or more can cause that. The interface document
gives the deadline of every record.

The broadcast fetches a record from the record memory early, when the read
side nears it, and reads its scales again until its window is done. A word
in the record memory survives a core reset, and its tag may match a record
of the new run, so the broadcast takes the scales as current only when the
estimator's count of written records covers the record. At full rate a
record's fetch must fit between two deadlines, eight cycles apart, while the
estimator's leaving-term reads take two of every eight read cycles. The
fetch therefore offers its first read in the cycle it starts.

Record k (3 or more) is formed at its deadline beat or a few cycles after
it. Its fetch starts in the cycle after the one in which the input register
holds beat s + L + 175, where s is the first beat of interval k - 2 and L
its length, so 15 - L cycles before the deadline beat at full rate and more
with gaps, or earlier once its window is done, but never before the cycle
after record k - 1 is formed. The three reads are offered one a cycle from
the start. The record can be formed in the third cycle after the last read
is granted, five cycles after the start when no read waits, and seven cycles
after the record before it at the earliest, once the send of that one has
started. A read waits while the estimator reads the leaving interval, in the
two cycles after each closing; closings are at least eight cycles apart, so
one fetch meets one such pair at most. A read also waits while the estimator
writes the word that it reads, which happens only when the scales of the
same record are written; that read then returns them, and the record is on
time. The fetch of a late record thus loses at most two cycles, and the
record is formed at most L - 10 + 2 cycles after its deadline beat, 7 cycles
after an interval of 15 beats. A fetch that loses three cycles, of a record
then on time, ends at most L - 7 cycles after its deadline beat. When the
next record's interval two before lasts 8 beats, that record's fetch then
starts a cycle after the read side would start it, and a late record can be
formed one cycle after its deadline beat, as can the records after it whose
fetches each lose two cycles. A second loss of three cycles in the same run
of fetches needs the fetches to come back to the phase of the estimator's
closings at which the first one happened, which takes a fetch that loses at
most one cycle and so gives the cycle back; the delay carried from record to
record thus stays at one cycle. LATE, which counts at edge 2 from the edge
that takes the deadline beat for a record formed at that beat, therefore
counts at edge max(3, L - 6) at the latest after an interval of L beats, and
at edge 9 at the latest in all. A late record among the first three is
fetched from the cycle after the one that holds its deadline beat, while the
estimator does not yet read leaving intervals (it starts once 32 intervals
are in), so it is formed six cycles after its deadline beat and LATE counts
at edge 8.

Estimator loop
--------------

The update made at the close of interval k gates the statistics of interval
k + 2. With beats back to back, the first beat of k + 2 enters 9 cycles
after the last beat of k and reaches the gate 4 cycles later, so the loop
may take 8 + 4 = 12 cycles, which is the requirement's cap. A stage has about
730 ps of logic at the base period and 694 ps at the ECO period, after
clock-to-output, setup, uncertainty and OCV, and one 8 by 8 multiply takes
620 to 670 ps on this kit at SS. Every multiply therefore gets its own
stage, and no stage has two multiplies in series (design review, DR-10). The
loop carries only the reciprocal of Wn and the threshold. The reciprocal of
We for the demap scale and the phase factor branches off after edge 6 and
takes as many cycles as it needs.

Placed, the first allocation of the top's edges (one multiply a stage, each
product added out in its own stage) missed at edges 7 and 9 by 40.5 and
58.1 ps on the new floorplan (T8), with 433 ps to spare at edge 12. The
stages were then rebalanced toward edge 12 without adding one: every product
leaves its stage in carry-save form and is added out in the next, and the
threshold's last shift and limits move between the edge-11 registers and the
partitions' ``thr_*`` pins, where ``thr_energy`` holds for at least 8 cycles.
The table gives each edge's placed setup slack at SS, before repair, from
``make loop-slack`` (P9 for the partition, T8L for the top: T8's floorplan
with the rebalanced RTL).

.. list-table::
   :header-rows: 1
   :widths: 8 52 22 18

   * - Edge
     - Stage
     - Place
     - Placed slack
   * - 0
     - Input register takes the last beat of interval k
     - Partition, south
     - +80.7 ps
   * - 1
     - Slice
     - Lane front end
     - +68.8 ps
   * - 2
     - Error and cross terms
     - Lane front end
     - +103.5 ps
   * - 3
     - Energies and u
     - Lane front end
     - -1.5 ps
   * - 4
     - Gate (ε against the threshold) and lane sums
     - Lane front end
     - +21.6 ps
   * - 5
     - Partition interval sum, registered as ``stat_*``
     - Partition, north
     - +54.2 ps
   * - 6
     - Carry-save add of both partitions, the window sum and the leaving
       term (read from the record memory ahead of time)
     - Top band
     - -20.5 ps
   * - 7
     - Normalization of Wn, We and G, seed lookup
     - Top band
     - +11.7 ps
   * - 8
     - t = Mn r0 (12 by 16) and WG = We G (27 by 8), both in carry-save
       form, and the base of the shift
     - Top band
     - +108.2 ps
   * - 9
     - Adds of t and WG, Mw and the shift s, then rn = r0 d (16 by 16) in
       carry-save form
     - Top band
     - +41.7 ps
   * - 10
     - P = Mw rn (16 by 32 rows) in carry-save form
     - Top band
     - +57.9 ps
   * - 11
     - Add of P and the floor compare, registered
     - Top band
     - +69.0 ps
   * - 12
     - Shift by s, saturate, floor, 65535 on a thin window or a disabled
       gate, then the ``thr_*`` register of the parity, in use at the next
       compare
     - Top band, partition
     - +61.1 ps at the pin, +58.8 ps inside

The first crossing of the partition boundary is register to register. The
second leaves the top's edge-11 registers through the threshold's last shift
and limits. The ring scales are not in the loop. Each estimator makes two
ring scales a cycle, nine in five of the eight cycles of an interval (design
review, DR-2).

Records
-------

The record memory of a polarization is one ``fakeregfile_64x64`` with two
words per interval in 32 slots (slot j mod 32, address 2 slot + word). The
leaving terms of j - 32 are read from slot j before it is written.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - [21:0]
     - Interval energy e_j
   * - 0
     - [28:22]
     - Interval count n_j
   * - 0
     - [48:29]
     - Pilot metrics c_0 to c_3, 5 bits each, c_s at [29 + 5s +: 5]
   * - 0
     - [52:49]
     - Length in beats (8 to 15)
   * - 0
     - [53]
     - Pilot on the first beat
   * - 0
     - [57:54]
     - Position of the restart beat (15 for none)
   * - 0
     - [58]
     - Pilot metrics usable
   * - 1
     - [29:0]
     - Interval phase u_j, signed, written at the close of j
   * - 1
     - [45:30]
     - Demap scale S_dm, written at the close of window j + 15
   * - 1
     - [57:46]
     - Phase factor q, written with S_dm
   * - 1
     - [63:58]
     - Tag (j + 15) mod 64 of the window that wrote S_dm and q

The record of interval k is formed from word 0 of k and of k + 1 and word 1
of k, and sent to the two partitions as six 64-bit words:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0 to 4
     - [28:0]
     - Ring 2w as {A[28:12], B[11:0]}
   * - 0 to 3
     - [57:29]
     - Ring 2w + 1, same layout (0 in word 4)
   * - 5
     - [8i +: 8]
     - State i as {W[7:2], s[1:0]}, for i below the number of states
   * - 5
     - [34:32]
     - Number of states
   * - 5
     - [38:35]
     - Length in beats
   * - 5
     - [39]
     - Pilot on the first beat
   * - 5
     - [43:40]
     - Position of the restart beat (15 for none)

The partition copies the staging register into the bank of the record's
parity once the interval two before has left the back end, and each beat
carries its bank bit through the back end. A new record thus never changes
the states, weights or scales of beats of the previous interval that are
still in flight (design review, DR-4).

Size
----

The plan gave 24,000 cells a partition and 16,000 at the top, 112,000 in all.
The first synthesis measured three times that in the partition, most of it in
eight full-width level metrics per dimension and a 16-bit gate multiply in
every lane. The gate then moved to the energy domain and the demap to a
window of five levels. The table gives the planned figures beside what the
present RTL maps to: ASAP7 cells at SS with RVT, mapped unit by unit in
Yosys and ABC (``runs/sizing.rst``), and the flow's own counts of run P1 and T1
for the levels.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Part
     - Planned
     - Measured
     - Notes
   * - Lane front end
     - 1,200
     - 2,239
     - Slicer, squares, phase term, gate, sums
   * - Lane back end
     - 3,800
     - 7,544
     - Two 12 by 9 products, five-level metrics (2,200 a dimension),
       slip combine (1,271 at two states)
   * - Record bank, interval sum, buffer and framing control
     - 4,000
     - 3,000
     -
   * - Partition
     - 24,000
     - 37,226
     - ``SLIP_STATES`` 1 (39,572 at 2); the flow counted 51,502 at 2 (P1)
   * - Pilot unit
     - 1,500
     - 1,998
     -
   * - Estimators
     - 2 × 4,500
     - 2 × 9,283
     - Window sums, two reciprocals, threshold loop
   * - Broadcast and ring scales
     - in the next row
     - 2 × 6,973
     - Two ring scales a cycle, four products each
   * - Demap-scale unit
     -
     - 2,232
     - Shared by both estimators
   * - AXI4-Lite registers
     - 2,000
     - 847
     -
   * - Output bank, synchronizers
     - 3,500
     - 486
     -
   * - Top
     - 16,000
     - 38,214
     - Two ``fakeregfile_64x64``; the flow placed 66,109 cells (T1)
   * - Total
     - 112,000
     - 187,118
     - Four partitions and the top as mapped; 287,781 placed in P1 and T1

``SLIP_STATES`` is 1, the accepted value nearest 112,000 cells: one slip state
saves 2,346 cells a partition.

The sizes above are the requirements' estimates. At RTL freeze the planned
sizes were corrected to what the frozen RTL synthesizes to, buffers and ties
aside: 48,000 a partition (45,367 in S12, 48,525 with buffers) and 52,000 at
the top (52,099 in S11), 244,000 for the block. The function is neither padded
nor cut to move the count, and area recovery is later work. Sign-off allows
each level 1.5 times its planned size, and ``make check-targets`` holds the
block's total to the planned 244,000 with 10% over allowed.

Floorplan
---------

Data flows from the south edge to the north edge, so the four partitions
stand side by side in one row, X to the west and Y to the east. Each
partition has its 64 symbol pins directly below it and its 120 LLR pins
directly above it. The top owns a band along the north edge, a column along
the west edge and a strip along the south edge. Over a partition the top has
only M7, which runs north to south, so every east-west top wire runs in the
band or the strip.

::

              north: llr_valid, llr_pilot, llr_data
    +---+------------------------------------------------------+
    |   | band: output bank, estimator X, record memory X,     |
    | W |       pilot unit, estimator Y, record memory Y,      |
    | e |       record broadcast                               |
    | s +-------------+-------------+-------------+------------+
    | t | partition 0 | partition 1 | partition 2 | partition 3|
    |   |   X 0-3     |   X 4-7     |   Y 0-3     |   Y 4-7    |
    +---+-------------+-------------+-------------+------------+
    |   strip: sym_valid and sym_pilot fan-out, pilot taps      |
    +----------------------------------------------------------+
              south: sym_valid, sym_pilot, sym_data
    west: clocks, resets, s_axi_*, scan_*

The AXI registers and the reset synchronizers sit in the west column next to
their pins. Each record memory sits in the band above the middle of its
polarization's two partitions, with its pin edge toward the estimator. In a
partition the two delay-buffer SRAMs stand against one side with their pin
edge toward the lanes. The front ends are near the south edge, and the back
ends and the ``stat_``, ``thr_``, ``rec_`` and ``llr_`` pins are on the north
edge.

We size from routed area, since cell area grows 8 to 24% from the scan
netlist to routing on this kit (design review, DR-11). The routed partition
of run P8 holds 7,489 um² of standard cells, taps, clock tree, hold buffers
and its two SRAMs, 50% of its first core of 79.60 um by 189.54 um. At the
53% utilization target it needs

   7,489 / 0.53 ≈ 14,130 um²

of core. We keep the width of 1,474 sites (79.60 um), so the lanes keep
their columns and the top keeps its channels, and take the height down to
657 rows (177.39 um). With the 1.08 um margin the partition's die is
81.756 um by 179.55 um (14,679 um²).

The top's own cells set the band. Run T7 placed 8,452 um² of top cells after
routing, 7,297 um² of them in the band (estimators 3,230, broadcast 2,840,
output bank 204, the rest buffers and the tree), 916 um² in the west column
and 239 um² in the south strip. T7's 40 um band held them at 53%, and its
router left 1,985 faults there after two passes, most of them end-of-line
and spacing faults on M2 and M3 between dense cells. The strip used 6% of
its area, so it shrinks to 22 rows (5.94 um) and the band takes the
difference:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Size
     - Top cells (T7)
     - Density
   * - Band, both record SRAMs aside
     - 353.05 um by 54.27 um
     - 7,297 um²
     - 39%
   * - West column, below the band
     - 14.0 um by 185.49 um
     - 916 um²
     - 35%
   * - South strip
     - 339.0 um by 5.94 um
     - 239 um²
     - 12%

The die is then 355.212 um by 241.92 um (85,933 um², 1.47 to 1): core rows
from 1.08 um to 240.84 um, the partitions' row from 7.02 um to 186.57 um, the
band above it.

.. list-table:: Placement in the band
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Place
   * - Estimator, broadcast and record SRAM of polarization X
     - Over partitions 0 and 1, the SRAM over their channel, centred on the
       nearest M7 gap between corridors (see the power grid)
   * - The same of polarization Y
     - Over partitions 2 and 3
   * - Pilot unit, demap-scale unit
     - Middle of the band, over the channel between partitions 1 and 2, and
       the pilot taps in the strip
   * - Output bank
     - Along the north edge over each partition's LLR pins
   * - AXI4-Lite registers, reset synchronizers
     - West column, beside their pins

The global placer puts every unit there unaided once the band has room (T7
did for both polarizations), so no fence is drawn. Fences at this density
cost legalization more than they save (buffers join no group).

Each partition has 307 pins on its north edge (122 LLR, 185 statistics,
thresholds, records, configuration, reset and scan), on M5 at a pitch of
0.25 um, five M5 tracks a pin, across the whole edge, and 66 on its south
edge. The top's pins:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Ports
   * - North
     - 482
     - ``llr_valid``, ``llr_pilot``, ``llr_data``, each partition's 120 bits
       over it
   * - South
     - 258
     - ``sym_valid``, ``sym_pilot``, ``sym_data``, each partition's 64 bits
       under it
   * - West
     - 149
     - clocks, resets, ``s_axi_*`` (106), ``scan_en``, ``scan_in``,
       ``scan_out``

Through the band run 1,391 tracks on M2, 1,130 on M4 and 848 on M6 east to
west, before the power straps. Over one partition the band has 2,271 M3,
1,703 M5 and 1,277 M7 tracks north to south for its 307 pins and the 122 LLR
nets that continue to the north edge. A plain channel of 4 um carries 111 M3,
83 M5 and 62 M7 tracks.

A constant partition input must not share one tie cell with another
partition. In T7 ``rec_data[62]`` of two partitions shared the broadcast
unit's tie cell, and the global router ran that net along the partitions'
edge inside their blockage, where no track is free (its only two
overflowing edges, which stopped the repairs at global routing). The step
before global routing gives each such partition pin its own tie cell in the
band above it.

The chip reserves a third of the M7 tracks for subcarrier buses that cross
the block north to south. We reserve them as contiguous corridors, 3.6 um of
every 10.8 um across the die, made as routing blockages from the track grid
by script and stated in the top's LEF. Single reserved tracks would leave
0.16 um between them, too little for a power strap wider than the minimum
(design review, DR-12). The M7 power straps and the top's north-south
signals (the pilot taps from the strip to the band) run between the
corridors.

Clocks and resets
-----------------

``core_clk`` enters on the west edge at the height of the band. The top's
tree runs a trunk east along the band, drives each partition's clock pin in
the middle of its north edge, and is balanced to the partitions' own
insertion delay, so that partition and top flops see the same arrival.
``axi_clk`` drives only the west column. Its tree is delayed to meet the mean
``core_clk`` arrival there, because the domains exchange data on every other
core edge without synchronizers. The SRAM clock pins join the register tree
after CTS, each SRAM through a buffer of its own beside its pins, fed from the
input of the nearest leaf buffer.

At the top the band, the west column and the south strip each get a root
buffer of their own, so that each region's tree stays in its region, and a
region whose registers come early gets a delay chain ahead of its root. A
clock gate whose gated registers come early against their clock's mean gets
a delay chain ahead of its clock pin. A partition's clock pin is fed from the
tree net above the partitions' row whose arrival, with the repeated wire to
the pin and the partition's own insertion delay, comes nearest the mean
register arrival.

Register banks that load rarely (records, thresholds, configuration,
accumulators) and lane pipelines on idle beats are gated by
``sdm_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_R`` whose test enable is
``scan_en``. Its enable also takes the synchronized reset of its domain,
because a gated bank would otherwise never see a synchronous reset (design
review, DR-8).

Each reset passes through one ``sdm_sync`` of two flops. Every flop has a
synchronous reset, since no ASAP7 scan flop has an asynchronous one. Every
register that is read before it is written after a reset is reset: state
machines, counters, pointers, valid bits, accumulators, window sums and
counts, thresholds and record flags. Pipeline data qualified by a reset
valid bit is not.

Power
-----

Partitions carry M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um, with their supply pins on M6. Each SRAM gets M5 straps every
1.08 um from its M4 supply bars to the M6 straps, at both levels.

The top's band, column and strip carry M1 and M2 rails and M5 and M6 straps
every 5.4 um. M7 straps, a pair every 10.8 um, run the height of the die
between the reserved corridors and meet the partitions' M6 pins. The M8 and
M9 mesh has a pair of 1.6 um straps every 10.8 um. A record SRAM adds M6
straps every 2.7 um over itself, so that its current reaches the M7 straps
on more than the top's few narrow M6 straps (S11 read 5 to 7 mV more at each
SRAM than around it). Each record SRAM is centred on the free M7 gap between
two corridors, so that a VDD and a VSS strap of the pair there both cross
its own M6 straps; centred on its channel, one SRAM met no VSS strap (4.14%
of drop on VSS in S17Q, 1.61% in all once moved, S18). The chip feeds the block from a bump array of 40 um
pitch per rail, each bump a 16 um pad over the M9 straps, and these are the
sources for the IR analysis.

The static drop of 2.5% (15.75 mV at 0.63 V) is shared between the levels,
because the drop inside a partition adds to the top's. We give the top
1.75% (11.0 mV) and a partition 0.75% (4.7 mV). The SRAMs are taken at
3.0 mW per ``fakeregfile_128x64`` and 1.5 mW per ``fakeregfile_64x64``,
27 mW for the ten.

Timing and ECO margin
---------------------

Every figure is at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Setup
uncertainty is 3% of each period and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Base (927.5 ps)
     - ECO (888.9 ps)
   * - Symbol inputs, 40% of the core period
     - 371 ps
     - 356 ps
   * - LLR outputs, 50% of the core period
     - 464 ps
     - 444 ps
   * - AXI ports, 45% of the AXI period
     - 835 ps
     - 800 ps
   * - Setup uncertainty
     - 27.8 ps
     - 26.7 ps

The ECO revision shortens the period by 38.6 ps, of which the smaller
uncertainty returns 1.2 ps, so every path must gain about 37.4 ps. We close
the base revision with 40 ps of setup margin in the flow's repair and with
SLVT below 25% of the cells, which leaves room under the 32% cap for the
ECO's Vt swaps. The ECO may touch at most 4% of the cells of the partition
and of the top, and it cannot add a stage to the 12-cycle loop.

Scan
----

Flops are replaced by ``SDFH`` cells and stitched by location, four chains
per partition on ``core_clk``, and at the top two chains on ``core_clk`` and
one on ``axi_clk``. Chains never mix clocks. In a partition the chains take
strips from west to east; at the top they follow the band from east to west,
the west column and the strip from west to east, so that no hop crosses a
partition. ``SDFH`` has only QN, so the
chains invert, and the shift simulation allows for it.

Verification
------------

The model in ``model/`` is the reference for the testbench. Its own tests
compare the demap with an exact 2-D max-log over all 64 points of the
saturated tables at 1 to 4 slip states, check the state table against
de-rotated symbols, show on the review's DR-1 case and on random symbols
that referring each table to its own least equals adding the other
dimension's least, and measure the window against all eight levels (the
table above). They hold the reciprocal, S0 and the gate threshold to exact
division, run the gate lock-out case of DR-6 (32 LSB level spacing, gate 4,
floor 4 LSB², minimum count 128, a noiseless stretch and then 8 LSB of
noise) to recovery, check the missing, early, late and single displaced
markers, hold the late records of random interval lengths to the deadline
rule of the interface document, and run 125 intervals of random data. ``model/channel.py`` makes
shaped 64QAM streams with noise, residual phase and slips for the
testbench.
