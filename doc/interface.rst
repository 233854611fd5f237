Interface
=========

Top-level ports
---------------

Differential pairs appear as their true (P) pin only. The complement pin is
implied by the LVDS I/O standard. The pins are listed under `Pins and banks`_.

==================  ===  =====  ==============================================
port                dir  width  function
==================  ===  =====  ==============================================
clk_25m             in   1      25 MHz board oscillator
rst_n               in   1      board reset, low active
link_clk            in   4      forwarded 250 MHz clock of link k
link_data           in   24     data pair p of link k at bit 6k + p
sync_out            out  4      25 MHz reference to chip k
trig_out            out  4      trigger pair of chip k (references and clears)
rgmii_txc           out  1      RGMII transmit clock
rgmii_tx_ctl        out  1      RGMII TX_CTL
rgmii_txd           out  4      RGMII TXD
rgmii_rxc           in   1      RGMII receive clock
rgmii_rx_ctl        in   1      RGMII RX_CTL
rgmii_rxd           in   4      RGMII RXD
phy_mdc             out  1      MDIO clock, held low (no management block)
phy_mdio            io   1      MDIO data, input only and never driven
phy_reset_n         out  1      PHY reset, low in the board reset and 10 ms after it
led                 out  8      bit k: link k locked, bit 4 + k: link k live
==================  ===  =====  ==============================================

.. include:: pinout.rst

Link frames
-----------

Each front-end chip sends 160-bit frames on six data pairs at 500 Mb/s
with a forwarded 250 MHz clock, centre-aligned with the data and sampled on
both edges. A frame is sent bit 159 first. The bits of a link form one
serial stream, and in unit interval n (2 ns) data pair p carries stream bit
6n + p. Frame boundaries have no fixed relation to unit intervals or to
clock edges, so the receiver finds them by hunting.

=========  ===================================================================
bits       field
=========  ===================================================================
159:32     sample word, word bit i (frame bit 32 + i) is sampler tap i
31:12      coarse count, in slots, modulo 2^20
11:9       channel within the chip
8          reference flag
7:0        CRC-8, polynomial 0x1D, initial value 0xFF, no reflection, no
           final XOR, over bits 159:8 taken from bit 159 down
=========  ===================================================================

============  ============  ==============  ==========================================
frame         sample word   reference flag  coarse count
============  ============  ==============  ==========================================
hit           not zero      0               slot of the hit
reference     not zero      1               the chip's count at the reference request
idle          zero          0               the chip's current count less 4, not
                                            below 0 after a clear
restart       zero          1               0, the count at the clear
============  ============  ==============  ==========================================

The frames of a link never decrease in count. The chip's sampling and
sending rules, and the commands that the FPGA sends on ``sync_out`` and
``trig_out``, are given in the specification (Time base and Front-end
link). A frame that fails the CRC or the count rules is dropped and
counted by the link receiver, and it never reaches the tag stream.

Records
-------

The stream is a sequence of 32-bit records, sent big-endian.

Tag record, bit 31 = 0:

========  =========================================
bits      field
========  =========================================
31        0
30:26     channel, chip * 8 + channel within chip
25:17     slot[8:0]
16:0      fine time in 2^-17 slot, added to the slot
========  =========================================

Slot-marker record, bit 31 = 1:

========  =========================================
bits      field
========  =========================================
31        1
30:0      slot[39:9]
========  =========================================

A marker is written before the first tag of every packet, before every
tag whose slot[47:9] differs from that of the tag before it in the packet,
and before the tag that follows a tag dropped as stale.
The absolute time of a tag is ``slot * 4 ns + fine * 4 ns / 2^17``.

Packets
-------

Data packets are IPv4/UDP without a UDP checksum, from the source address
and port to the destination address and port set in the packer's
registers. The payload holds at most 368 words. It starts with a 3-word
header, followed by records.

The IPv4 header has no options, DF set, TTL 64 and an identification that
advances by one with every IPv4 frame sent (data packets and replies) and
starts from 0 after an eth_tx reset. Frames leave with the standard
preamble and an inter-frame gap of 12 bytes, and a frame shorter than 64
bytes is padded with zeros.

======  ==========================================================
word    contents
======  ==========================================================
0       [31:16] 0x5454, [15:8] version 1, [7:4] live-link mask,
        the queue's live mask when the packet closes, [3:0] 0
1       [31:16] stream sequence, [15:0] slot[47:32] of the first
        marker in the packet
2       packet sequence, 0 for the first packet of a stream
3       first slot-marker record
======  ==========================================================

A packet is closed when the next tag and the marker it needs would not
fit in 368 words, so a packet never ends in a marker. It is also closed
when the flush time has passed since its first record was written (a
packer register of 16 to 1,200 core cycles, 1,200 cycles or 16 us after
reset) and at every counter clear. The stream
sequence advances by one at every global counter clear, which includes the
clear that follows every core reset, so a core reset advances it by exactly
one. The packet sequence advances by one per packet, so a gap shows loss.

To find a tag's absolute slot, take slot[47:32] from word 1, slot[39:9]
from the latest marker (if its bits 39:32 are below those of word 1, add
2^40), and slot[8:0] from the tag.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one
address, resource or stream. A testbench must accept every outcome that is
marked free and must check every other one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - tags of one slot, from any channels or banks
     - The order within a slot is free. Only the slot order of the stream
       and the set of (channel, fine) in each slot are defined.
   * - write to ROUND_K or GUARD_G while a round or its rebuild is under
       way
     - No effect on that round. Each channel takes the new value at the
       start of its next round, which is at its swap.
   * - write to CONTROL.freeze while hits are counted
     - Takes effect from the next hit that enters the lookup.
   * - CONTROL.freeze set while a hit waits for its rebuild at the swap
     - The hit stops waiting, is looked up in the active half and is not
       counted. The swap comes with the channel's first hit after freeze is
       cleared, once the rebuild has finished.
   * - histogram read while the channel counts
     - Returns the count including every increment of the hits that
       entered the lookup before the read and none of those after it. The
       read takes one lookup cycle. During that channel's rebuild a bin that
       the rebuild has passed reads 0. The read waits while the histograms
       are cleared after a core reset.
   * - table read while the channel counts or rebuilds
     - Takes no lookup cycle. It waits while the rebuild engine writes the
       same channel (at most 519 cycles), then returns the entry as
       written.
   * - a read of HIST_DATA or TABLE_DATA after a write of its address
     - The address write is acknowledged only once the data register holds
       the value, so the read always sees it.
   * - two hits of one channel at a swap
     - The swap is between hits. All four edges of a hit use one table
       half.
   * - back-to-back increments of one histogram bin
     - Every increment is counted, at any spacing.
   * - write to DEAD_TIME_c while tags of channel c reach the binner
     - The access is made in a cycle in which the binner holds no item
       ahead of its offset FIFOs. Every tag that the binner took before
       that cycle is judged with the old D and every tag that it takes from
       that cycle on with the new D. The write changes neither L nor the
       armed flag.
   * - register access to a binner block while its lane runs at the full
       hit rate
     - The lane is not stopped, because every window of 4 cycles holds a
       cycle with no item ahead of the offset FIFOs. ``reg_ack`` comes at
       most 8 cycles after ``reg_sel`` rises in every case
       (``regs/binner.rst``).
   * - write of a value above 0xFFFF to DEAD_TIME_c
     - The whole 32-bit value is compared, D becomes 0xFFFF and the clamp
       is counted, also when the low 16 bits alone would be a legal value.
   * - two tags of one channel in consecutive cycles at the dead-time rule
     - The second tag is judged against the L that the first one wrote, as
       in lane order at any spacing.
   * - read of SUPPRESSED_c while tags of channel c are suppressed
     - Returns every suppression of the tags that the binner took before
       the access and none after it. No increment is in flight at the
       read. A tag suppressed while the count is at 0xFFFFFFFF is not
       counted.
   * - write to SUPPRESSED_c while tags of channel c are suppressed
     - Clears exactly the suppressions of the tags taken before the
       access. Every later one is counted from 0.
   * - restart item and photon tags of the same lane at the dead-time rule
     - In lane order. A tag ahead of the restart item is judged against
       the old state, and the first tag of each channel after it is
       accepted.
   * - a core reset and tags at the dead-time rule
     - The tags in the binner are dropped, the armed flags, every
       DEAD_TIME_c and SUPPRESSED_c are 0, and an access waits for the
       8-cycle clear of the binner block. A request taken in the first cycle
       after the reset is still acknowledged within 8 cycles of its select.
   * - a reference item and the next item of its lane
     - The next item of the lane, of any channel, uses the drift that the
       reference item wrote.
   * - write to the drift gain or expected phase
     - Takes effect from the next reference item that reaches the drift
       stage. A reference item inside its three-cycle drift update at the
       write can use either value. Disabling the tracker sets every drift to
       0 at once.
   * - tracker disabled while a reference request is pending
     - The request is withdrawn. A request that the time base has already
       taken still goes out, within 3 core cycles or after the clear under
       way, and is not counted in PULSES_k.
   * - write to the reference interval while the tracker runs
     - Each chip takes the new interval when its next pulse goes out.
       Enabling the tracker starts the chips a quarter interval apart.
   * - reference request and counter clear on one chip
     - The clear wins. The request goes out at the phase-0 cycle one
       reference period after the clear edge.
   * - due reference triggers of several chips
     - One chip per turn, in chip order. A due trigger of a busy link is
       withheld and counted once, and goes out when the link is no longer
       busy.
   * - counter clear in mid-traffic
     - Every chip drops the hits it holds and sends its restart frame. Each
       lane discards its items from the clear to that frame and counts
       them, and the binner drops and counts the tags it holds. The banks
       are emptied and counted as flushed. The stream sequence advances.
       The packer writes the tags it took before or in the cycle of the
       clear into the old stream and closes the open packet, and the next
       packet starts the new stream at packet sequence 0. No tag of the old
       time base appears in the new stream, also when the clear comes while
       a link is down, hunting or relocking, or shortly before a core reset.
   * - a clear request while a clear is pending or under way
     - A global clear request goes out as soon as no clear is under way
       and no relocked lane holds it. A relocked lane holds it, for up to
       42 us, while it cannot yet tell which restart frame is the latest
       (specification, Counter clears). A request that arrives while an
       earlier global request still waits merges into it, so two writes of
       the counter clear bit, also in one packet, normally give two clears.
       A link clear waits for the clear under way, also for a global one,
       and then runs. Pending link clears run in chip order, and a pending
       global clear that no lane holds goes before them.
   * - bank write and watermark step in one cycle
     - The new watermark counts toward C only once the bank's head holds
       the entry, and the bank blocks the drain until then.
   * - bank write and a step of C in one cycle
     - The write is judged against the registered C of the cycle in which
       it is checked. Below it, the write is dropped and counted as late.
   * - a stale head and a drainable head in one cycle
     - The stale heads are dropped first, one per bank and all in the same
       cycle, whether or not the packer is ready. The drain then waits one
       more cycle.
   * - heads of equal slot in two banks
     - The lower bank is drained first. The order within a slot stays free
       for the host.
   * - a bank write presented during a flush
     - Taken and counted as flushed.
   * - a bank write presented during a core reset
     - Not taken, because ``bank_ready`` is low during the reset. The
       entries in a bank and in its two input stages when the reset starts
       are counted as flushed.
   * - write to a queue OCCUPANCY register while entries move
     - The maximum is set to the occupancy of the cycle in which the write
       is acknowledged, and from there it keeps the largest occupancy.
   * - two register operations in one command packet
     - Executed in packet order, each finished before the next starts. A
       read after a write of the same address returns the written value.
       The reply lists the operations in the same order.
   * - command packets and ARP requests arriving back to back
     - Served in arrival order, one packet at a time. The operations of
       two packets never interleave. A packet waits in the command ring
       until a reply buffer is free.
   * - a data packet and a reply both waiting for the transmitter
     - They alternate, one frame of each.
   * - read or clear of a counter while its event occurs
     - The event is never lost by a read. A link counter shows an event
       about 16 core cycles after it, and a packer counter within 18
       cycles, each one cycle later for every counter access in that time,
       so a read just after the event can miss it. A write to a link
       counter clears it, and an event of up to about 16 core cycles before
       the write can still be counted after it. A write to PULSES_k or
       WITHHELD_k clears it, and an event in the same cycle is not counted.
       CONTROL.clear_counters of a calibration block clears its four
       counters, and an event in the same cycle is not counted.
   * - read of a 48-bit value (slot counter, link watermark)
     - Reading the low word latches the high word. Read the low word first
       for a consistent value.
   * - read of the close slot C while it moves
     - CLOSE_LOW and CLOSE_HIGH are not latched. Read CLOSE_LOW, then
       CLOSE_HIGH, and read both again if CLOSE_HIGH changed.
   * - link enable cleared, or a link reset request, while the link runs
     - The link is taken down and held in reset, and its capture restarts.
       A request that arrives while the link is held is served by that
       reset. A request that arrives after the hold has fallen, in the few
       core cycles before the link side has seen the release, starts
       another link reset. A link reset request from the system CONTROL
       register also restarts the capture while the link is held.
   * - a clear of a chip while the restart frame of an earlier clear of it
       is still due
     - The lane counts every clear of its chip, also one that found the
       link down, hunting or relocking and one before a core reset, drops
       the restart frames of the earlier clears and ends its wait at the
       latest clear's. Any number of clears inside the restart limit is
       counted. A relock's link clear waits until no restart frame of an
       earlier clear can arrive, and it is dropped when the lane takes a
       restart frame after the lock.
   * - global clear while the reference items of a request are on their
       way
     - The slot check ignores the items of every request sent before the
       clear, and the first reference item of a later request sets the
       learned gap again. A link reset or a link clear keeps the gap.
   * - a link going down while a link reset request or a disable arrives
     - They give one link reset. A request that arrives while the link is
       still held is served by that reset.
   * - register request at a core reset
     - A request in flight gets no response. ``req_ready`` is low during
       the reset, and a request in the first cycle after the reset is
       taken. A link block then holds every access for 10 cycles and the
       packer block holds counter reads for 16 cycles, while they clear
       their counters. A histogram read waits for the 512-cycle histogram
       clear.
   * - several bits in one write of the system CONTROL register
     - Every request is issued in the same cycle. A counter clear or a
       link reset written together with a core reset is taken into that
       reset, which ends with its own global clear. The order of the
       effects of any other pair is not defined, so write one bit at a time
       where the order matters.
   * - command packet in progress at a core or eth_rx reset
     - Dropped and counted with the queued commands. No reply is sent. A
       packet whose last operation is the write that resets eth_rx is
       answered.
   * - packet being filled at an eth_tx reset
     - Abandoned and counted. Its packet sequence number is skipped, so the
       host sees the gap.
   * - frame being sent at an eth_tx reset
     - The frame is cut and ended with one error byte (TX_ER). The data
       packet is counted in TX_DROPS, or the reply in REPLY_DROPS.
   * - write to FLUSH_TIME while a packet is open
     - The open packet keeps its flush time. The new value applies from the
       next packet that opens.
   * - write of a value outside a field's range
     - The whole 32-bit written value is compared with the range, also when
       the field's own bits would be legal. The field takes the nearest
       legal value, and the clamp is counted.
   * - write of one half of LOCAL_MAC or DEST_MAC while frames are sent or
       received
     - The high half is held until the low half is written, and both
       halves take effect together. No frame carries or matches a mix of
       the old and new address (``regs/packer.rst``).
   * - write of an IP address or a port while frames are sent or received
     - Every frame takes all addresses and ports as one set when it starts
       or is checked. A frame that starts within 1 us of the write can use
       the old or the new value.

Registers
---------

The register map and its bus are described in ``microarchitecture.rst``
(Register bus), and each block's registers in the sections that follow.

The bus takes one request at a time. Count the cycle in which
``req_valid`` and ``req_ready`` are both high as cycle 0. The table gives
the cycles in which the block sees its ``reg_sel`` and the cycle in which
``rsp_valid`` is high, for a block that raises ``reg_ack`` n cycles after
its select rises. ``req_ready`` is high again from the cycle of
``rsp_valid``, so the next request can be taken in that cycle.

=====================================  ====================  =============
access                                 block's ``reg_sel``   ``rsp_valid``
=====================================  ====================  =============
block acknowledges after n cycles      cycles 2 to n + 2     cycle n + 5
(n at most 4,095)
system block (n = 1)                   cycles 2 and 3        cycle 6
binner block (n at most 8)             cycles 2 to n + 2     cycle 13 at
                                                             the latest
address outside every block's extent   never                 cycle 1
no acknowledge (status 2)              cycles 2 to 4,097     cycle 4,100
=====================================  ====================  =============

An acknowledge raised in the cycle after the select falls, or later, is
ignored. Release 1.0 answered every mapped access three cycles earlier,
with the select one cycle earlier.

.. include:: regs/system.rst

.. include:: regs/link.rst

.. include:: regs/calibration.rst

.. include:: regs/drift.rst

.. include:: regs/queue.rst

.. include:: regs/packer.rst

.. include:: regs/binner.rst

.. include:: control.rst
