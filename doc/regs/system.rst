System registers
================

The system block sits at byte address 0x0000. It identifies the image,
issues the counter clear and the soft resets, and shows the PLL, the link
status, the slot counter S and the bus and clamp counters. Offsets below
are byte offsets. Registers are 32 bits wide, and bits not listed read 0
and ignore writes. Every access is acknowledged in the cycle after it is
selected.

Register map
------------

======  ===============  ======  ==========  ===============================================  ==========================================
offset  name             access  reset       fields                                           side effects
======  ===============  ======  ==========  ===============================================  ==========================================
0x00    IDENTITY         RO      0x54544147  [31:0] "TTAG"
0x04    VERSION          RO      0x00010000  [31:16] major 1, [15:0] minor 0
0x08    CONTROL          W1      0           [0] counter clear, [1] eth_tx reset,             each bit written as 1 gives a one-cycle
                                             [2] eth_rx reset, [3] core reset,                request. Reads 0
                                             [7:4] reset of link k
0x0C    STATUS           RO      see text    [0] PLL locked, [11:8] link k locked,
                                             [15:12] link k live
0x10    SLOT_LOW         RO      0           [31:0] S[31:0]                                   latches S[47:32] into SLOT_HIGH
0x14    SLOT_HIGH        RO      0           [15:0] S[47:32] latched by the last SLOT_LOW
                                             read
0x18    CLAMP_COUNT      RO      0           [31:0] clamped register writes in every block
0x1C    UNMAPPED_COUNT   RO      0           [31:0] accesses to addresses that no register
                                             occupies
0x20    TIMEOUT_COUNT    RO      0           [31:0] accesses that no block acknowledged
                                             within 4,096 cycles
0x24    STREAM_SEQUENCE  RO      see text    [15:0] sequence number of the current
                                             stream
0x28    SCRATCH          RW      0           [31:0] any value
======  ===============  ======  ==========  ===============================================  ==========================================

The reset column gives the value after a core reset. The counters wrap at
2^32. No field of this block has a restricted range, so none is clamped.
STATUS shows the link bits as they are in the cycle of the read. The PLL
locked bit passes a two-flop synchronizer and lags LOCK by two core
cycles. The core is held in reset while LOCK is low and leaves reset three
core cycles after LOCK rises, so every STATUS read that is answered
returns 1 in bit 0.
STREAM_SEQUENCE is 0 after configuration and advances by one at every
global counter clear. A core reset does not advance it itself, but the
global clear that follows every core reset does, so each core reset starts
exactly one new stream and no number is skipped. It is 1 when the first
stream after configuration starts. It advances in the cycle of the clear,
so the packets of the old stream that are still written after a clear
carry the number before it.

To read S consistently, read SLOT_LOW first and then SLOT_HIGH. SLOT_HIGH
keeps its value until the next SLOT_LOW read, also while S crosses 2^32.

CONTROL requests go to the time base (counter clear), to the reset
controller (core, eth_tx and eth_rx resets), which stretches them to 16
core cycles, and to the link receivers and their capture cells (link
resets). Write one bit at a time to keep the order of the requests
defined.

Clamp count
-----------

Each block has a clamp input that pulses for one cycle when a write is
clamped. CLAMP_COUNT adds up all of them. The inputs are numbered as
follows. The system, link and queue blocks have no clamped field, so their
inputs are tied low.

=====  ==============================
bit    block
=====  ==============================
0      system (never pulses)
1-4    link k (never pulse)
5-8    calibration, lane k
9      drift tracker
10     calendar queue (never pulses)
11     packer and MAC
12-15  binner, lane k
=====  ==============================

Address decoding
----------------

The bus decoder selects a block from the address and answers an address
outside every block at once with status UNMAPPED (read data 0). An
address is outside when its two low bits are not 0, when its base is not
in the map, or when its word offset is beyond the block's extent. The
extents are parameters of the decoder.

==========================  ================  ===============
block                       base              words decoded
==========================  ================  ===============
system                      0x0000            11
link k, k = 0 to 3          0x1000 + 0x100k   64
calibration k, k = 0 to 3   0x2000 + 0x100k   64
drift tracker               0x3000            256
calendar queue              0x4000            256
packer and MAC              0x5000            23
binner k, k = 0 to 3        0x6000 + 0x100k   64
==========================  ================  ===============

Inside its extent a block acknowledges every offset, and an offset that it
does not use reads 0 and is not counted. A block that does not acknowledge
within 4,096 cycles loses its select, and the request ends with status
TIMEOUT. A late acknowledge is ignored while the block is not selected.
If it comes during the next request to the same block, it is taken as the
answer to that request, so the time-out is a fault indication and never
part of normal operation.
