Microarchitecture
=================

This document fixes the streams between the units, the arithmetic that the
RTL and the model must share bit for bit, and the module boundaries. The
external view (pins, frames, records, packets and registers) is in
``interface.rst`` and the behaviour is in ``specification.rst``.

Names and units
---------------

=============  ==============================================================
term           meaning
=============  ==============================================================
slot           one period of a chip's 250 MHz sampler clock, 4 ns
fine unit      2^-17 of a slot, about 30.5 fs
S              the FPGA's 48-bit slot counter, core domain
W              a lane's watermark: no later item of that lane has a smaller
               extended coarse count
B              a bank's watermark, at most W - 2: no later entry of that
               bank has a smaller slot
C              the close slot of the drain
core           75 MHz core clock, ``clk_core``
=============  ==============================================================

All module names start with ``tt_``. Every source file is Verilog-2005 and
must pass ``verilator --lint-only -Wall`` and Yosys ``read_verilog``
without the ``-sv`` switch.

Time base
---------

The 25 MHz reference is made in the core domain by a divide-by-three phase
counter ``ref_phase`` (0, 1, 2) that is never reset after configuration.
The sync output is driven through ODDRX1F with (D0, D1) = (1, 1), (1, 0),
(0, 0) for phases 0, 1 and 2, so the reference rises at the start of every
phase-0 cycle and the duty cycle is exactly 50 %.

S holds the slot count of the reference period that is under way. It
advances by 10 in the phase-2 cycle, so the new value is seen during phase 0.

The reference-trigger output carries two commands, told apart by pulse length.
A chip treats a pulse shorter than 4 core cycles as a reference request and a
longer one as a counter clear, and it acts at the falling edge.

* A reference request is one core cycle high, in a phase-0 cycle.
* A counter clear is 8 core cycles high. It rises in the second half of a
  phase-2 cycle and falls in the second half of a phase-1 cycle, 20 ns away
  from both neighbouring reference edges. The chip clears its coarse count
  at the next rising reference edge, and S is cleared at the same edge
  (S = 0 during the first reference period after the clear).

A clear request is taken only while no clear is pending or under way. A
reference request that arrives while a clear is pending or under way is held
and sent in the first phase-0 cycle after the clear pulse. A link that
locks asks for a clear of its own chip, because it has missed the restart
frame of any earlier clear. The request waits while the receiver's
``restart_due`` is high, and it is dropped at ``restart_taken``, the pulse
with which the lane takes a restart frame. A global clear request waits
while the ``clear_hold`` output of any receiver is high.

After a clear a chip drops every hit still queued in it and sends a restart
frame (an idle frame with the reference flag set) as its first frame.

Extension of the 20-bit coarse count of link k::

    rel  = S - offset[k]
    d    = (c20 - rel[19:0]) as a signed 20-bit number
    ext  = offset[k] + rel + sign_extend(d)

``offset[k]`` is 0 after a global clear. A clear of one link alone stores S
at its clear edge in ``offset[k]``.

Link receiver
-------------

The clock check counts link cycles in a 4-bit counter ``pace`` and sends
its Gray code from a flop through a two-flop synchronizer. The core keeps
a window count ``window`` (0, 1, 2), free running from the core reset, and
a 5-bit signed ``drift``::

    step  = binary(pace seen) - binary(pace seen one cycle before)   (mod 16)
    sum   = drift + step - (window == 2 ? 5 : 0)

The check arms at the first ``window == 2`` cycle after the link reset,
with ``drift`` = 0, and from then on ``drift`` takes ``sum`` every cycle.
At every ``window == 2`` cycle the link goes down unless ``sum`` is -1, 0
or 1. The binary value is registered after the synchronizer, and the
slip, the link-down request and the flushed beat count each leave a flop
before they reach the reset and the counters.

The reader keeps a 9-bit count ``due`` of the chip's clears whose restart
frames can still arrive. Every clear of the chip adds one, whether the lane
is locked or not, and ``due`` stays at 511 once there. Every restart frame
read outside a flush takes one. A restart frame ends the wait only if the
lane is locked and ``due`` is 0 or 1 before it. One read while the lane is
locked and not waiting takes the link down. A core reset sets ``due`` to
511. ``age`` counts core cycles from the latest clear, or from the core
reset, up to 3,150 (42 us), and at 3,150 ``due`` is cleared.

``exact`` is high while every clear in ``due`` found the lane locked and no
link reset came after it. It falls at a link reset and while the lane is
not locked, and it rises again when ``due`` is 0 on a locked lane. At 3,150
the link goes down if the lane still waits, ``exact`` is high and ``due``
is not 0. A restart frame read while the lane was not locked leaves
``due`` at 0 with the lane waiting, and the relock link clear ends that
wait.
``clear_hold`` is a register of ``locked && !exact && due != 0``.
``restart_due`` is high from a clear or a core reset until the lane takes a
restart frame or ``age`` reaches 3,150.

Link frame on the wire
----------------------

The frame is 160 bits, sent bit 159 first. The bits of a link form one serial
stream. In unit interval n (2 ns, both clock edges), data pair p carries
stream bit 6n + p. Frame boundaries have no fixed relation to unit intervals.
The forwarded clock is centre-aligned and the first unit interval after a
rising clock edge is not tied to any frame position.

=========  ===================================================================
bits       field
=========  ===================================================================
159:32     sample word, word bit i (frame bit 32 + i) is sampler tap i
31:12      coarse count c20
11:9       channel within the chip
8          reference flag
7:0        CRC-8, polynomial 0x1D, initial value 0xFF, no reflection, no
           final XOR, over bits 159:8 taken from bit 159 down
=========  ===================================================================

An idle frame has an all-zero sample word and the reference flag clear. A
restart frame has an all-zero sample word and the reference flag set.

Lane streams
------------

Every stream between units is valid/ready. A transfer happens in a cycle in
which both are high. ``kind`` is coded as follows.

======  =======  ============================================================
code    name     meaning
======  =======  ============================================================
0       token    watermark only, no hit
1       photon   a detector hit
2       ref      a reference hit from the chip's own reference pulse
3       restart  the first frame after a counter clear
======  =======  ============================================================

Every item of every kind carries the extended coarse count ``coarse[47:0]``
and updates the lane's watermark W to that value.

========================  ====================================================
stream                    fields
========================  ====================================================
link to decoder           kind[1:0], coarse[47:0], channel[2:0], word[127:0]
decoder to calibration    kind[1:0], coarse[47:0], channel[2:0],
                          pos0..pos3[6:0], good
calibration to binner     kind[1:0], coarse[47:0], channel[2:0], phase[16:0]
binner to bank            write: slot[47:0], channel[2:0], fine[16:0];
                          watermark: bank_mark[47:0] (B); old time base:
                          bank_discard
drain to packer           slot[47:0], channel[4:0] (lane * 8 + channel),
                          fine[16:0]
========================  ====================================================

A photon or ref item whose ``good`` is low is counted as a decode error and
leaves the calibration unit as a token. A good ref item leaves the
calibration unit with its phase for the drift stage and never reaches a
bank. The lock state that the queue needs comes from the link receiver.
A lane carries at most 8 photon items with one coarse count.

Edge decoder
------------

The sample word shows, from bit 0 up, zeros, ones, zeros, ones, zeros: the
hit's four edges with bubbles near each edge. Edge 0 is the leading edge of
the train and lies furthest along the line. Runs of 8 equal bits separate
the regions, following the decoder of the 10 ps multi-channel TDC paper
(Portaluppi et al., section II), generalized to four edges::

    a1 = lowest i in 0..120 with word[i+7:i] all ones
    a2 = lowest i in a1+1..120 with word[i+7:i] all zeros
    a3 = lowest i in a2+1..120 with word[i+7:i] all ones
    s1 = a1 + 4,  s2 = a2 + 4,  s3 = a3 + 4

    pos3 = number of zeros in word[s1-1:0]
    pos2 = s1 + number of ones in word[s2-1:s1]
    pos1 = s2 + number of zeros in word[s3-1:s2]
    pos0 = s3 + number of ones in word[127:s3]

``good`` is high when a1, a2 and a3 exist and pos0 is at most 127. The
positions are then strictly increasing from pos3 to pos0. A word with fewer
than four edges, or whose leading edge has left the line, gives
``good`` = 0. Two hits in one word are not detected. The positions are
defined only when ``good`` is high. Tokens and restart items leave the
decoder with ``good`` low and every position 0.

Calibration
-----------

Per channel, one histogram (512 words of 36 bits, of which a bin counts in
the low 25, since k is at most 24) and one table (1024 x 18, two halves of
512). Histogram bin and table entry index is ``{edge[1:0], pos[6:0]}``.

Lookup. The phase of a photon or ref item is::

    T_e   = active_table[{e, pos_e}]            (18 bits, fraction of a slot)
    phase = (T_0 + T_1 + T_2 + T_3) >> 3       (17 bits)

Counting rounds. Each channel counts good photon hits (never ref hits) in a
hit counter h, which is 0 at reset and after every swap.

* Hits 1 to N (N = 2^k) are looked up in the active half and histogrammed,
  each incrementing its four bins. After hit N the channel asks for a
  rebuild.
* Hits N+1 to N+G are looked up in the active half and not histogrammed.
* Before hit N+G+1 is looked up, the halves swap. If the channel's rebuild
  has not finished, the lane stalls until it has, and the stall is counted.
  Hit N+G+1 is then looked up in the new half, histogrammed, and counted as
  hit 1 of the next round.

k and G are latched per channel with the first hit of a round (the first
hit after a core reset, and the hit that follows a swap). While freeze is
set, photons are looked up in the active half, neither counted nor
histogrammed, and no swap happens.

Rebuild. One engine per lane serves the channels' requests in the order
they were made (ties by channel number). For each 128-bin segment e it
walks the bins p = 0..127 with a running sum that starts at 0::

    x     = 2 * cum + h[e,p]
    entry = x << (17 - k)   if k <= 17,  x >> (k - 17) otherwise
    entry = min(entry, 2^18 - 1)
    cum   = cum + h[e,p]

It writes the entry into the shadow half and clears the bin.

Initial tables hold ``entry = pos << 11`` in both halves. The histograms
are clear at configuration and after a core reset. A core reset keeps the
tables and the active half of every channel.

Drift stage and binner
----------------------

Each channel of a lane holds a signed drift d, clamped to
-(2^17 - 1) .. 2^17 - 1 fine units, 0 after reset. The stage works in lane
order. A ref item updates its channel::

    e = phase - expected_phase                      (signed)
    d = clamp(d + ((e - d) >>> g))                  (arithmetic shift)

and a photon uses the value of d that was current when it reached the stage.
While ``drift_enable`` is low every d is held at 0. A restart item leaves d
unchanged.

The tag time in fine units and its slot::

    t    = (coarse << 17) - phase + d
    slot = t >>> 17,   fine = t[16:0]

so slot lies in coarse - 2 .. coarse. The binner keeps one FIFO per
offset o = coarse - slot (0, 1, 2). Each FIFO is in slot order. It releases
the smallest head slot among the three while that slot is at most W - 2,
ties to the lower o. It reports B to its bank as W - 2 held back to the
slot of the oldest tag that it still holds. A restart item drops every held
tag and sets W. Slot arithmetic is modulo 2^48 and slots compare by the
sign of their difference, so a tag with coarse count 0 or 1 can fall in
slot 2^48 - 1 or 2^48 - 2.

Each FIFO holds 17 tags. At most 16 wait for W (slots W - 1 and W, 8 tags
each), and the item that advances W adds one before the first release,
after which one tag leaves per cycle while at most one arrives. The binner
keeps no drop counters. It reports a tag that finds its FIFO full
(``full_drop``) and the number of tags that a restart item drops
(``restart_drops``, the fill of the three FIFOs and a write that the bank
has not taken) in the cycle after, and the queue block adds them to BINNER_FULL_k and
RESTART_DROPS_k.

At a global clear the binner raises ``bank_discard``, which covers the
write and B of each cycle, and lowers it one cycle after the restart item
of the clear has left its third stage, the count stage of the dead-time
rule. It also counts the restart items
between the link reader and that stage (handed over by the reader, not yet
through the stage). In the cycle after the flush it takes that count, plus
one for a restart item that the reader still offers, as the number of
restart items of earlier clears that must pass first. Such an offered item
that disappears without a handover was dropped by a link reset and is
taken off the number. The reader can load an item in the cycle of the
clear, which is why the number is taken one cycle late.

Calendar queue and drain
------------------------

Four banks, bank k written by lane k. An entry is 36 bits::

    {slot[15:0], channel[2:0], fine[16:0]}

The close slot::

    C = min( S - 5750,  min over live links of B_k )

5,750 slots are 23 us, the skew, pipeline and token-age allowance of the
latency budget. A link is live while it is locked, its W is within 40 us
(10,000 slots) of S and its binner does not raise ``bank_discard``. A live
link counts toward C from the cycle in which its counted B reaches
S - 5750, for as long as it stays live. A bank's B is counted only in a
cycle in which the bank is empty or shows its lowest entry in a ready
head. A bank that holds entries without a ready head blocks the pick while
the lowest slot it can still hold is at or below C.

* A write whose slot is below C is dropped and counted as late.
* A write into a full bank is dropped and counted as full.
* A head more than 25,000 slots (100 us) behind S is dropped and counted
  as stale, also while the packer is stalled.
* A write more than 10,000 slots ahead of S is dropped and counted as
  range.
* A write with ``bank_discard`` is dropped and counted as flushed. It never
  meets the range rule, so RANGE counts only slots from a corrupted frame
  that passed the CRC.
* The drain picks the lowest head slot at or below C, ties to the lower
  bank, one entry per cycle while the packer is ready.

The 16-bit slot of an entry is extended against S into the window
S - 55,535 to S + 10,000. The stale and range rules keep every entry inside
it while the four lanes together write at most one entry per core cycle on
average.

The stale rule reaches past the banks. When the drain stops, up to seven
tags have left the banks (the output register, the four-entry output
queue and the packer's two-entry input queue). The packer flags each entry
of its input queue once its slot is more than 25,000 slots behind S,
against a limit of S less 25,001 registered a cycle earlier, so a tag
within one 10-slot step of S past the limit can still be written. A
flagged head is dropped and counted in the packer's STALE register only
when the packer would take it and the packet ring has room. During a stall
the drain therefore stays stopped and the banks drop their own stale
heads. A head whose marker is already written is taken whatever its age,
so that no packet ends in a marker, and the tag after a dropped one gets a
marker of its own. While a counter clear waits for the old tags to be
written, S already counts the new time base, so the flags are held.

Register bus
------------

Core domain, one outstanding request::

    req_valid, req_ready, req_write, req_addr[15:0], req_wdata[31:0]
    rsp_valid, rsp_rdata[31:0], rsp_status[1:0]

Addresses are byte addresses of 32-bit registers. A request is taken when
req_valid and req_ready are high, and exactly one rsp_valid pulse follows
it, also for a write. rsp_status is 0 for an acknowledged access, 1 for an
address outside every block's extent and 2 when the block does not
acknowledge within 4,096 cycles. rsp_rdata is 0 unless the status is 0 and
the request is a read. An address outside every block's extent reads 0,
ignores writes and is counted. An unused offset inside a block's extent
reads 0 and ignores writes, and is not counted.

======  ===================================================================
base    block
======  ===================================================================
0x0000  system: identity, control, status, slot counter, clamp count
0x1000  link k at 0x1000 + 0x100 * k
0x2000  calibration, lane k at 0x2000 + 0x100 * k
0x3000  drift tracker
0x4000  calendar queue
0x5000  packer and MAC
0x6000  binner, lane k at 0x6000 + 0x100 * k
======  ===================================================================

Each unit with registers has a block module with the port set::

    input         reg_sel,          // request in this block's range
    input         reg_write,
    input  [7:0]  reg_addr,         // word index inside the block
    input  [31:0] reg_wdata,
    output        reg_ack,          // one pulse per request, may wait
    output [31:0] reg_rdata,        // valid with reg_ack
    output        reg_clamp         // one pulse per clamped write

``reg_sel`` stays high through the cycle of ``reg_ack`` and falls on the
edge that samples it. Each block gets these signals from its own stage in
the bus (``tt_reg_stage``), which the placer can put next to the block.
Each block's register table is in ``doc/regs/<block>.rst``, included by
``interface.rst``.

Source layout
-------------

==================  =======================================================
folder              contents
==================  =======================================================
rtl/                top level, core units, shared blocks
rtl/io/             ECP5 I/O, clocking, reset and time base
sim/ecp5/           simulation models of the ECP5 primitives
model/              bit-exact Python model and front-end model
model/murphi/       drain protocol models
constraints/        LPF
tests/unit/         unit testbenches
tests/top/          top-level Verilator testbench
tests/cases/        scenarios and directed inputs written for the project
scripts/            flow and checks
runs/               run records
==================  =======================================================

Test files
----------

A top-level test case is a scenario JSON file written for the model and
the testbench. ``python3 -m model.gen SCENARIO OUTDIR`` writes the
stimulus, the testbench runs it and writes its logs into the same folder,
and ``python3 -m model.check OUTDIR`` compares the two. The scenario keys
are listed in ``model/README.md``, and so are the checker's rules.

Stimulus
~~~~~~~~

==================  ==========================================================
file                contents
==================  ==========================================================
``scenario.json``   the scenario with every default filled in
``link{k}.hits``    one line per photon hit in the chip's send order:
                    ``<coarse> <channel> <word>``, where coarse is the chip's
                    slot count since the traffic clear (decimal, unbounded,
                    sent modulo 2^20) and word is 32 hex digits, bit 127
                    first. Counts never decrease.
``link{k}.refs``    reference words, 8 lines per group:
                    ``<slot_from> <channel> <word>``. The chip uses the latest
                    group whose slot_from is not above its count when it
                    answers a reference request.
``chips.json``      per chip the phase offset against the reference (ps),
                    the phase wander (amplitude in ps, period in us), the
                    skew of each data pair (ps) and the send delay
                    (``send_delay_us``), all applied by the testbench only,
                    and the scenario's fault list
==================  ==========================================================

The chip model of the testbench follows the chip behaviour of
``specification.rst``. A hit becomes eligible once the chip's count has
reached coarse + 4. At every clear after the first the chip drops the hits
and references it holds, counts them, and sends the rest with counts from
the clear edge.

Logs
~~~~

=====================  =======================================================
file                   contents
=====================  =======================================================
``link{k}.sent``       every non-idle frame sent after the traffic clear, in
                       send order: ``<time_ps> <coarse20> <channel> <ref>
                       <word> <flag>``, flag ``-`` for a good frame, ``X`` for
                       a frame the testbench corrupted and ``R`` for a
                       restart frame. time_ps is the start of the frame on
                       the wire, and for a restart frame the chip's clear
                       edge.
``rx.tags``            every tag decoded from the RGMII stream in stream
                       order: ``<slot> <channel 0..31> <fine>``
``rx.packets``         one line per data packet: ``<time_ps>
                       <packet_sequence> <stream_sequence> <words>
                       <live_mask>``. The words of each packet tell which
                       tags of ``rx.tags`` it holds.
``rx.summary.json``    frame and error counts, and per link
                       ``dropped_at_clear``, ``hits_unsent`` and
                       ``ref_requests``; ``board_resets`` lists the start
                       and end of each board reset in ps
``registers.json``     every register read after the run has drained, by
                       name (``block.NAME``, ``block.NAME_k`` for link,
                       lane or bank k, or ``binner.NAME_n`` for channel n)
``host.sent``          every frame the host sent: ``<time_ps> <frame hex>``,
                       from the destination MAC to the FCS. The checker reads
                       the writes of system CONTROL and of each link's
                       CONTROL from it.
``sim.log``            the testbench's progress, with a line ``[top] <time>
                       us: leds <hex>`` at every change of the LEDs
=====================  =======================================================

The first restart frame of every log is the traffic clear, a global clear
at which S = 0. A later restart frame that several links log within one
reference period, or the first one after a counter-clear or core-reset
write, is another global clear and starts a new stream. Any other restart
frame is a clear of that chip alone, and the checker extends the link's
later counts from offset[k] = S at its time, rounded to a multiple of 10.
