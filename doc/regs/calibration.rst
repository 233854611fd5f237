Calibration registers
=====================

Each lane has its own calibration block, lane k at byte address
0x2000 + 0x100 * k. The block controls the code-density rounds of the
lane's eight channels and lets you read a histogram bin or a table entry
while the lane is counting. Offsets below are byte offsets inside the
block. Registers are 32 bits wide. Bits not listed read 0 and ignore
writes, except a ranged field, which compares the whole written word.

Register map
------------

======  ==============  ======  ========  ===========================================  =============================================
offset  name            access  reset     fields                                       side effects
======  ==============  ======  ========  ===========================================  =============================================
0x00    CONTROL         RW      0         [0] freeze, [1] clear_counters (reads 0)     writing [1] = 1 clears the four counters
0x04    ROUND_K         RW      16        [4:0] k, N = 2^k hits per round, 8 to 24     a value outside 8..24 is clamped and counted
0x08    GUARD_G         RW      1040      [15:0] G guard hits, 0 to 65535              a value above 65535 is clamped and counted
0x0C    STATUS          RO      see text  [7:0] calibrated, [15:8] active half,
                                          [23:16] shadow ready, [24] clearing
0x10    DECODE_ERRORS   RO      0         [31:0] photon and ref items with good = 0
0x14    SWAPS           RO      0         [31:0] table swaps
0x18    STALL_CYCLES    RO      0         [31:0] cycles a hit waited for its rebuild
0x1C    REBUILDS        RO      0         [31:0] finished rebuilds
0x40    HIST_ADDR       RW      0         [8:0] bin, [18:16] channel                   a write reads the bin into HIST_DATA
0x44    HIST_DATA       RO      kept      [24:0] count of the bin
0x50    TABLE_ADDR      RW      0         [9:0] entry, [18:16] channel                 a write reads the entry into TABLE_DATA
0x54    TABLE_DATA      RO      kept      [17:0] table entry, fraction of a slot
======  ==============  ======  ========  ===========================================  =============================================

The reset column gives the value after a core reset. The counters wrap at
2^32. STATUS.calibrated and STATUS.active half come from configuration
(all 0) and are kept through a core reset, like the tables. Shadow ready
bit c is set when channel c's rebuild finishes and cleared at its next
rebuild request (hit N), so it stays set through the swap. STATUS.shadow
ready is 0 after a core reset. STATUS.clearing is 1 for the 512 cycles
after a core reset in which the histograms are cleared and the lane
refuses input. HIST_DATA and TABLE_DATA have no reset and keep the last
value read through a core reset.

A write of CONTROL always sets freeze to its bit 0, so write 0x3 to clear
the counters of a frozen lane. A plain access is acknowledged in the second
cycle after ``reg_sel`` rises. A write of HIST_ADDR or TABLE_ADDR is
acknowledged once its data register holds the value.

Rounds
------

Each channel counts its good photon hits. Hits 1 to N are looked up in the
active table half and histogrammed, and hit N requests a rebuild of the
shadow half. Hits N + 1 to N + G are looked up and not histogrammed.
Before hit N + G + 1 the halves swap, and that hit is the first of the next
round. Reference hits are looked up and never counted or histogrammed. A
photon or reference item whose decode failed (good = 0) is not looked up.
It leaves as a token and adds to DECODE_ERRORS. If
the rebuild has not finished at the swap, the hit waits and every waiting
cycle adds to STALL_CYCLES. The whole lane waits with it, so the order of
items is kept.

Every channel takes k and G when its round starts, which is at its first
hit after a core reset and at every swap. A write to ROUND_K or GUARD_G
therefore changes nothing in a round that is under way, including one
whose rebuild is running.

While CONTROL.freeze is 1, photon hits are looked up in the active half
and neither counted nor histogrammed, and no swap happens. Clearing it
resumes every round where it stopped. Freeze is taken as each hit enters
the lookup, so a write takes effect from the next hit.

Choosing k and G
----------------

k is held between 8 and 24. At the lower end a round of 256 hits still
spans two rebuild times of a channel that receives the full lane rate, so
the rebuild engine can keep up with every channel. At the upper end a bin
never holds more than 2^24 counts, so 25 counting bits per bin and 26 bits
for the rebuild sums are enough, and a round at the sustained rate of
625 k hits/s per channel (20 M hits/s over 32 channels) lasts 27 s.

G must cover the wait for the rebuild. One rebuild takes 519 cycles from
its start to the next start (512 bin reads and a 7-cycle pipeline), and
the engine serves the requests in the order they were made, one per
channel at most. When all eight channels request back to back, the last
one waits for seven rebuilds and its own, about 8 x 519 = 4,152 cycles
less the few cycles by which the first request came earlier. A channel
receives at most one hit every 4 cycles, so G must be about 1,032. The
smoke test measures exactly this case: G = 1,024 gives 32 stall cycles,
which puts the least stall-free value at 1,032, and the reset value of
1,040 (eight rebuilds of 520 cycles at the full lane rate) gives none. A
smaller G is legal. Hits then wait, and the wait is counted.

Read-back
---------

Write HIST_ADDR or TABLE_ADDR with the channel and the index, then read
the data register. The write is acknowledged once the data register holds
the value, so a read that follows always sees it.

A histogram read takes one cycle from the lane's lookup flow and from the
rebuild engine, because the histogram EBR has a single read port. The
read travels through the same read-modify-write path as the increments,
so it returns the bin's count including every increment of the hits that
entered the lookup before it and none of those after it. A bin of a
channel whose rebuild is under way reads 0 once the rebuild has passed it.
The access waits while the histograms are cleared after a core reset.

A table read never takes a lookup cycle. It is served on the table EBR's
second port, which otherwise only the rebuild engine writes, and it waits
while the engine writes the same channel's table (at most 519 cycles).
Entries 0 to 511 are half 0 and 512 to 1023 are half 1. The index inside a
half is edge * 128 + pos.

Lane module
-----------

The calibration unit of a lane is ``tt_calibration`` in the core domain.
Its streams are those of the microarchitecture (decoder to calibration,
calibration to binner) and its register port is the block port set, with
one extra output.

=================================  ===  ====================================================
port                               dir  function
=================================  ===  ====================================================
clk                                in   core clock, 75 MHz
rst                                in   core reset, high, synchronous to clk
in_valid                           in   decoder to calibration handshake
in_ready                           out  high while the lane takes an item
in_kind[1:0], in_coarse[47:0]      in   item kind and extended coarse count
in_channel[2:0]                    in   channel within the chip
in_pos0[6:0] .. in_pos3[6:0]       in   edge positions, edge 0 leading
in_good                            in   decode status of a photon
out_valid                          out  calibration to binner handshake
out_ready                          in   binner takes the item
out_kind[1:0], out_coarse[47:0]    out  kind (an item with good = 0 leaves as a token)
out_channel[2:0], out_phase[16:0]  out  channel and phase, 0 for tokens and restarts
reg_sel, reg_write, reg_addr[7:0]  in   register request, word index inside the block
reg_wdata[31:0]                    in   write data
reg_ack, reg_rdata[31:0]           out  one acknowledge per request, read data with it
reg_clamp                          out  one-cycle pulse per clamped write, for the
                                        system clamp count
=================================  ===  ====================================================

A photon or reference item leaves 9 cycles after the cycle in which it was
taken, and any other item 6 cycles after, when nothing stalls. A photon or
reference item holds the lookup for 4 cycles and any other item for 1.
``in_ready`` is driven from registers only, and the lane takes a new item
at most every second cycle, which keeps one hit every 4 cycles. The lane
stops taking items in these cases:

* while ``rst`` is high and for the 512 cycles after it falls;
* while a hit waits for its channel's rebuild at the swap;
* for one cycle per histogram read-back;
* while 8 items are in the lane between the lookup and ``out_valid``, which
  happens only when the binner holds ``out_ready`` low.

``out_valid`` is low while ``rst`` is high. Items inside the lane when a
reset begins are dropped.

The histogram of one channel is ``tt_cal_histogram``. It can be tested
alone. One op enters per cycle, and ops on one bin may follow each other at
any spacing.

==================  ===  ==========================================================
port                dir  function
==================  ===  ==========================================================
clk, rst            in   core clock and reset, reset drops the ops in flight
op_valid            in   an op enters in this cycle
op_code[1:0]        in   0 read, 1 increment, 2 read and clear, 3 read
op_bin[8:0]         in   bin, edge * 128 + pos
result_valid        out  high 3 cycles after every op
result_count[24:0]  out  count of the bin before the op, for reads and clears; 0 for
                         increments and in cycles without a result
==================  ===  ==========================================================

The parameter ``COUNT_BITS`` (25) sets the counting width. The EBR word is
36 bits wide and holds the count in its low bits.
