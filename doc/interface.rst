KEARNEY-SDM interface
=====================

KEARNEY-SDM takes the carrier-recovered symbols of one subcarrier, 16 a cycle
over both polarizations, and returns six 5-bit LLRs for every symbol. Every
output beat leaves 192 valid beats after its input beat. Configuration and
status are on an AXI4-Lite slave. This document specifies what is seen at the
ports of ``kearney_sdm`` and of its partition ``sdm_partition``. The reference
model (``model/sdm_model.py``) computes the same results bit for bit, and the
arithmetic behind them is in the plan.

Top ports
---------

Every port except the clocks and resets belongs to the clock named in the
table. There is no ready on the symbol stream and none on the LLR stream.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 927.5 ps (888.9 ps in the ECO revision)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock at twice the core period, from the same source, its rising
       edges aligned with every other rising edge of ``core_clk``. The
       block's timing allows ``axi_clk`` no lag at SS, while flat timing is
       open, and 31.9 ps at FF (32.4 ps in the ECO revision), and a lead of
       169.0 ps at SS and 36.9 ps at FF (140.4 ps and 35.7 ps). The timing
       models do not carry the paths between the two clocks (integration
       notes, Clocks).
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - AXI reset, active low, asynchronous
   * - ``sym_valid``
     - in
     - 1
     - core
     - A symbol beat is presented
   * - ``sym_pilot``
     - in
     - 1
     - core
     - Pilot marker. Symbol 0 (lane 0 of X) and symbol 8 (lane 0 of Y) of
       this beat are pilots
   * - ``sym_data``
     - in
     - 256
     - core
     - 16 symbols, see below
   * - ``llr_valid``
     - out
     - 1
     - core
     - An LLR beat is presented
   * - ``llr_pilot``
     - out
     - 1
     - core
     - The beat carries the two pilots, whose LLRs are 0
   * - ``llr_data``
     - out
     - 480
     - core
     - 96 LLRs, see below
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi
     - Byte address, bits 1:0 ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi
     - Write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi
     - Write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - Always 0 (OKAY)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi
     - Byte address, bits 1:0 ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi
     - Read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi
     - Read data, response always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     -
     - Scan chains. Bits 4q to 4q+3 are the chains of partition q, bits 16
       and 17 the top's ``core_clk`` chains, bit 18 its ``axi_clk`` chain.
       A chain inverts, because the scan flops have only an inverted output

The AXI4-Lite slave has 106 pins and no PROT signals. In the functional mode
``scan_en`` is held low.

Symbols
-------

Symbol i = 8p + l, for polarization p (0 for X, 1 for Y) and lane l (0 to 7),
is at ``sym_data[16i +: 16]``. Its I part is ``sym_data[16i +: 8]`` and its Q
part ``sym_data[16i+8 +: 8]``, both two's complement in LSB. Each dimension
of the 64QAM grid has the 8 levels (2m - 7)H for m = 0 to 7, where H is the
grid step in the GRID register. A beat that arrives while ``sym_valid`` is
low is ignored, and the block has no way to stall the stream.

Framing and pilots
------------------

Every polarization carries one pilot in every 64 symbols, at lane 0 of the
beat marked by ``sym_pilot``. The block counts valid beats modulo 8 and
groups them into intervals. The first valid beat after a core reset opens
interval 0, and an interval closes on its beat of count 7. In the normal
case the marker comes on every beat of count 0, so every interval lasts 8
beats and starts with its pilot.

A marker on any other beat is handled without stalling the stream:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Marker
     - Outcome
   * - On count 0 of an interval (aligned)
     - The beat is the interval's pilot beat. Its pilots give the slip
       metrics of the interval.
   * - None on count 0 and none later (missing)
     - The interval lasts 8 beats without a pilot beat. Its slip metrics
       are not used. MISSING counts one.
   * - On count c = 1 to 7, first in its interval (displaced)
     - The interval restarts. The beat becomes count 0 and a pilot beat,
       the interval goes on, and it closes 8 beats later, so it lasts c + 8
       beats (9 to 15). Its slip metrics are not used. REALIGN counts one.
   * - Any marker after a restart in the same interval
     - Taken as a data beat in every respect. REALIGN counts one.

For example, if one beat is inserted upstream so that every marker from beat
8n on comes at 8n + 1, interval n lasts 9 beats and the block is aligned
again from interval n + 1. If one beat is lost upstream, interval n - 1 lasts
15 beats. If only the marker of beat 8n moves to 8n + 1, interval n restarts
on it and lasts 9 beats. The regular marker at 8n + 8 then falls on its last
beat and is taken as data. Interval n + 1 starts at 8n + 9 without a pilot,
restarts on the marker at 8n + 16 (count 7) and lasts 15 beats, and interval
n + 2 is aligned again. REALIGN counts three.

The pilot beats are the aligned beats and the restart beats. On a pilot beat
symbols 0 and 8 are pilots: they are left out of the noise and phase
statistics, their LLRs are 0, and the output beat has ``llr_pilot`` set. The
other 14 symbols of a pilot beat are data. An interval's slip metrics are
used only when its pilot came on count 0 and the interval did not restart.
Each polarization is compared with its own pilot point (PILOT_X, PILOT_Y),
so the pilot sequence needs no alignment after a reset or a displaced marker.

LLR output
----------

Output symbol i, in the same order as the input, is at ``llr_data[30i +: 30]``.
LLR k of the symbol is at ``llr_data[30i+5k +: 5]``, in two's complement from
-15 to +15 (-16 never appears). LLRs 0 to 2 belong to the I label bits, most
significant first, and LLRs 3 to 5 to the Q label bits.

Level m of a dimension has the Gray label m XOR (m >> 1), so the most
significant label bit is 1 for the positive levels. An LLR is the least
metric over the points whose bit is 1 minus the least metric over the points
whose bit is 0, in units of 0.5 nat. The metrics are those of the plan. Each
dimension is referred to its least level and saturated at 15, and levels more
than two steps from the sliced level count as 15. A positive LLR means that 0
is the likelier value. For example, a clean symbol at I = +7H (m = 7, label 100)
gives a negative LLR 0 and positive LLRs 1 and 2.

Input beat n, counted from 0 over the valid beats accepted since the last
core reset, leaves as output beat n. Output beat n is sent because input
beat n + 192 arrives, and it leaves at the tenth ``core_clk`` edge after the
edge that takes that input beat from the port.
So ``llr_valid`` repeats the pattern of ``sym_valid`` delayed, and no LLR
leaves for the first 192 beats after a core reset. While ``sym_valid`` is
low the last 192 beats stay in the block until traffic resumes. The block
sustains 16 symbols a cycle for any pattern of ``sym_valid``.

While ``llr_valid`` is low, ``llr_pilot`` and ``llr_data`` are not specified
and must not be used.

Registers
---------

Addresses are byte addresses on the 12-bit AXI address. Every register is 32
bits wide. Bits outside the named fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 15 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5D4D0100
     - Block identity
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - [0] slip_enable, [1] gate_enable
   * - 0x008
     - GRID
     - RW
     - 0x00000010
     - [4:0] grid step H in LSB (1 to 31; 0 acts as 1 and reads back as 0)
   * - 0x00C
     - PRIOR
     - RW
     - 0x00000000
     - [5:0] P1, [13:8] P3, [21:16] P5, [29:24] P7
   * - 0x010
     - SLIP
     - RW
     - 0x00000610
     - [5:0] slip weight, [11:8] pilot shift
   * - 0x014
     - GATE
     - RW
     - 0x00100040
     - [7:0] gate constant (Q4.4), [31:16] threshold floor in LSB²
   * - 0x018
     - MIN_COUNT
     - RW
     - 0x00000040
     - [11:0] least gated count for a new estimate
   * - 0x01C
     - PHASE
     - RW
     - 0x0000001B
     - [7:0] phase weight
   * - 0x020
     - PILOT_X
     - RW
     - 0x00005050
     - [7:0] I, [15:8] Q of the X pilot point, two's complement in LSB
   * - 0x024
     - PILOT_Y
     - RW
     - 0x00005050
     - Same for Y
   * - 0x040
     - REALIGN
     - RO
     - 0
     - [15:0] displaced and extra markers, saturating
   * - 0x044
     - MISSING
     - RO
     - 0
     - [15:0] intervals of 8 beats without a pilot, saturating
   * - 0x048
     - LATE
     - RO
     - 0
     - [15:0] intervals whose record was formed late, saturating
   * - 0x04C
     - INTERVALS
     - RO
     - 0
     - [31:0] intervals closed since the core reset, wrapping
   * - 0x050
     - EST_X
     - RO
     - 0x00001000
     - [15:0] demap scale, [27:16] phase factor of the last window of X
   * - 0x054
     - EST_Y
     - RO
     - 0x00001000
     - Same for Y
   * - 0x058
     - COUNT
     - RO
     - 0
     - [11:0] gated count of the window of X, [27:16] of Y

Every other address reads 0 and ignores writes. The status registers
(0x040 to 0x058) belong to the core and return their reset values while the
core is in reset.

The fields mean the following:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - slip_enable
     - 0 demaps every symbol in the no-slip state alone, with weight 0.
   * - gate_enable
     - 0 sends the gate threshold 65535 to the partitions, so every data
       symbol enters the statistics. The estimates are still made.
   * - H
     - Level step of the grid. The levels are at ±H, ±3H, ±5H and ±7H.
   * - P1 to P7
     - Prior cost of a level of amplitude 1, 3, 5 or 7 in one dimension,
       in units of 0.5 nat (twice the negative log probability, offset so
       that the likeliest level costs 0).
   * - slip weight
     - Cost of one slip between two pilots, in units of 0.5 nat.
   * - pilot shift
     - A pilot metric is the squared distance in LSB² shifted right by this
       amount and saturated at 31.
   * - gate constant
     - A data symbol enters the statistics when its error energy is at most
       the gate threshold, which is the gate constant times the mean error
       energy of the window's gated symbols. Use 3.0 (0x30) or more. Below
       that the threshold falls toward the floor, because it is made from
       the symbols that it passed, and the estimates stop following the
       noise.
   * - threshold floor
     - Least gate threshold, in LSB². A window whose gated symbols all
       had zero error gives the floor.
   * - MIN_COUNT
     - A window with fewer gated symbols keeps the previous estimates and
       sends the gate threshold 65535, which passes every data symbol.
   * - phase weight
     - Factor from the phase statistic to the phase factor. It depends on
       the shaping, as the plan derives.
   * - demap scale
     - 65536 divided by the mean error energy of the window, in the plan's
       arithmetic (511 for a mean error energy of 128 LSB²), saturated at
       65535 (4096 after reset).
   * - phase factor
     - Residual phase estimate that lowers the scale of the outer rings
       (0 after reset).

Configuration timing
--------------------

The core takes each register value at defined beats, so a write has an
exact effect on the stream:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Registers
     - Taken at
   * - GRID for the slicer and error terms
     - The first beat of every interval at the input.
   * - PILOT_X, PILOT_Y, pilot shift
     - The aligned pilot beat.
   * - gate_enable, GATE, MIN_COUNT, PHASE
     - The closing beat of every interval, for the window update it starts.
   * - GRID for the ring scales, slip weight, slip_enable
     - The forming of the record of interval k, which is its deadline beat
       for k of 3 or more, and for k of 0 to 2 the closing beat of interval
       k + 15 or the deadline beat if that comes first (see record deadlines
       below).
   * - PRIOR, GRID for the demap slicer
     - The input beat that starts the readout of every interval (the input
       beat 192 beats after the interval's first beat).

A write counts as before a beat when it is done before the ``core_clk``
edge that takes the beat from the port. It counts as after the beat when it
is done 64 or more core cycles after that edge. A write in between may take
effect at that beat or at the next one of the same kind. A testbench that
needs an exact outcome keeps writes out of those 64 cycles, for example by
holding ``sym_valid`` low around the write.

An interval that is in flight when a register is written keeps what it has
already taken. Because GRID is taken at three points, a change of GRID in
traffic gives intervals with a mix of the old and new step until about 40
intervals after the write, and the estimates settle 32 intervals after
that. The ordinary use is to set the registers before traffic starts, or to
reset the core after a change.

Record deadlines
----------------

Interval k is demapped with its record, which holds the ring scales of the
window centered on k (intervals k - 16 to k + 15), the slip states from its
two bounding pilots and its beat count. Every record has a deadline beat,
counted over the valid beats since the last core reset:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record
     - Deadline beat
   * - k of 3 or more
     - The input beat that reads out the last beat of interval k - 3, which
       is input beat s + 191, where s is the first beat of interval k - 2
   * - k of 0 to 2
     - Input beat s + 175, where s is the first beat of interval k - 1, and
       interval -1 is taken to start at beat -8 (record 0 has deadline beat
       167)

The record is late when the closing beat of interval k + 15 comes at or after
its deadline beat. It is on time when that closing beat is taken from the
port 32 or more core cycles before the edge that takes the deadline beat.
Between the two the outcome depends on cycle timing, and a testbench that
compares LLRs keeps its streams out of that band, for example with 32 idle
cycles after every closing beat.

A late record is formed at its deadline beat, or when its read from the
record memory ends if that is later (see Status timing), with the
scales left in its slot of the record memory. These are the scales of record
k - 32, or for k below 32 those left from before the last core reset, which
are undefined after power-up. Its slip states and beat count are exact. LATE
counts the interval once, for both polarizations.

At full rate, record k of 3 or more is late when intervals k - 2 to k + 15
last 192 beats or more together, and on time when they last 160 beats or
less. For records 0 to 2 the same holds for intervals k - 1 to k + 15 with
176 and 144 beats, where interval -1 counts 8 beats. Intervals last more
than 8 beats only after displaced markers, so a late record needs many of
them close together.

Status timing
-------------

Counting the ``core_clk`` edge that takes the closing beat of interval j
from the port as edge 0, COUNT takes the gated counts of the windows that
end with j at edge 6, and EST_X and EST_Y take their demap scale and phase
factor at edge 19. REALIGN, MISSING and INTERVALS count at edge 2, counted
from the edge that takes the marker beat or the closing beat. LATE counts at
edge 2 to edge 9, counted from the edge that takes the record's deadline
beat, and at edge 8 for records 0 to 2. It counts after edge 2 when the
record's read from the record memory ends after its deadline beat, which is
always so for records 0 to 2 and, at full rate, can happen to any late
record; the plan derives the latest edge (The wait). A window whose gated
count is below MIN_COUNT leaves the demap scale and phase factor as they
are, except that a phase sum of 0 or less still sets the phase factor to 0.
A read returns the value that the register holds just before the ``axi_clk``
edge at which its address is accepted.

AXI4-Lite behaviour
-------------------

The slave holds at most one write address, one write datum and one read at
a time. A ready may be low for some cycles when a request is held, and the
master waits for it as the protocol requires. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AW before W, W before AW, or both in one cycle
     - The order is free. The write is done at the first ``axi_clk`` edge
       after the later handshake, and BVALID rises at that edge.
   * - Next write while BVALID waits for BREADY
     - The address and datum are accepted. The write is done at the first
       ``axi_clk`` edge after the response is taken.
   * - Read
     - RVALID rises at the edge that accepts the address. The next read
       address is accepted once the data has been taken.
   * - Read accepted at the edge that does a write of the same register
     - The read returns the value before the write.
   * - Partial strobes
     - Only the bytes whose ``s_axi_wstrb`` bit is 1 are written.
   * - Write to ID, a status register or an unmapped address
     - Ignored, with an OKAY response.
   * - Read of an unmapped address
     - Returns 0.
   * - Status read while the core is in reset
     - Returns the reset value of the register.
   * - Configuration write while an interval is in flight
     - Takes effect at the next beat that takes that register, as in the
       table above.
   * - Access while the AXI logic is in reset
     - Not accepted. AWREADY, WREADY and ARREADY are low, and no response
       is given.

Clocks and resets
-----------------

Both clocks come from one source, and every path between the domains is
timed as a synchronous path. Each reset input passes through two flops of
its own clock. The logic acts on a change of the input from the third rising
edge of its clock at which the new level is sampled, so the first beat or
AXI transfer after a reset is taken at the third edge that samples the
input high. What each reset alone does:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - ``core_rst_n`` alone
     - ``axi_rst_n`` alone
   * - Symbol input
     - Beats are dropped while the core is in reset.
     - Beats are taken as usual.
   * - LLR output
     - ``llr_valid`` is low. Beats still in the block are lost.
     - Unaffected.
   * - Framing, statistics, windows, thresholds, records, status
     - Cleared. The next accepted beat opens interval 0, and the block runs
       as after power-up with the current registers.
     - Kept.
   * - Configuration registers
     - Kept.
     - Return to their reset values, which the core takes at its next
       sample points.
   * - AXI handshakes
     - Served. Status reads return reset values.
     - Not accepted, and a response not yet given is dropped.

No port accepts a transfer while the logic behind it is in reset. The record
memories are not cleared by a reset. A record takes its scales from the
record memory as current only once its window has completed since the
reset, so a word from before the reset is used only by a late record.

Partition ports
---------------

Chip integration sees the partition as a hardened block placed four times.
Partition q takes ``sym_data[64q +: 64]`` and drives ``llr_data[120q +: 120]``.
Partitions 0 and 1 hold lanes 0 to 3 and 4 to 7 of X, partitions 2 and 3 the
same lanes of Y. All four see the same ``sym_valid`` and ``sym_pilot`` and
run the same framing, so they are in lockstep. Every port is on
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan shift enable and four chains
   * - ``sym_valid``, ``sym_pilot``, ``sym_data``
     - in
     - 1, 1, 64
     - Straight from the top's pins, registered at the partition's south
       edge
   * - ``cfg_pilot_lane``
     - in
     - 1
     - Strap, 1 on partitions 0 and 2 (their lane 0 carries the pilot), 0 on
       partitions 1 and 3
   * - ``cfg_grid``
     - in
     - 5
     - H from GRID
   * - ``cfg_prior``
     - in
     - 24
     - [5:0] P1, [11:6] P3, [17:12] P5, [23:18] P7 from PRIOR
   * - ``stat_valid``
     - out
     - 1
     - One-cycle pulse for every closed interval
   * - ``stat_count``, ``stat_energy``, ``stat_phase``
     - out
     - 6, 21, 29
     - Gated count, error energy sum and signed phase sum of the interval
       over the partition's 4 lanes
   * - ``thr_valid``, ``thr_parity``, ``thr_energy``
     - in
     - 1, 1, 16
     - Gate threshold in LSB² for the intervals of the given parity
   * - ``rec_valid``, ``rec_addr``, ``rec_data``
     - in
     - 1, 3, 64
     - One record word into the staging register. Address 5 is the last
       word of a record
   * - ``rec_ready``
     - out
     - 1
     - The staging register is empty, so the top may send the next record
   * - ``llr_valid``, ``llr_pilot``, ``llr_data``
     - out
     - 1, 1, 120
     - The partition's LLRs, registered at its north edge

The ``cfg_`` inputs come straight from the AXI registers. The partition takes
them at the beats given under configuration timing (GRID at the first beat
of an interval at the input, PRIOR and GRID at the start of its
readout).

``stat_valid`` pulses 5 cycles after the partition's input register takes
the closing beat of an interval, with the sums of that interval in the same
cycle. Pilot symbols and symbols that fail the gate are not in the sums. The
sums fit their widths for intervals of up to 15 beats.

``thr_valid`` loads ``thr_energy`` into the partition's gate register of
parity ``thr_parity``. A data symbol passes the gate when its error energy
(its squared distance from the sliced point, in LSB²) is at most the register
of its interval's parity. The
top sends the threshold made from the window that ends with interval j to
the parity of j, and the partition has it in its register at the twelfth
edge after its input register took the last beat of j. Every beat of the
next interval of that parity uses it. After a reset both registers are
65535, which passes every symbol, since the error energy never exceeds
32,768.

The top sends a record as six words on consecutive or separate cycles with
``rec_valid`` high, and address 5 last. It starts a record only while
``rec_ready`` is high. The partition lowers ``rec_ready`` after address 5
and raises it again once it has copied the staging register into the bank of
the record's interval parity, which it does when the interval two before has
left the back end. Each beat carries its bank through the back end, so a new
record never changes beats of the previous interval. Words 0 to 4 hold the
ring scales and word 5 the states and framing of the interval, as the plan
gives them.

While the partition is in reset it ignores ``sym_valid``, ``thr_valid`` and
``rec_valid``, holds ``stat_valid``, ``rec_ready`` and ``llr_valid`` low, and
sets both gate registers to 65535.
