Calendar queue registers
========================

The calendar queue block sits at byte address 0x4000. It shows the close
slot, which links count toward it, the occupancy of each bank, the drops
of each bank and the drops in the binner of each lane. Offsets below are
byte offsets inside the block, and bank k of a per-bank register is at the
offset plus 4 * k. Registers are 32 bits wide. Bits not listed read 0, and
writes are ignored except where the table says otherwise. A request is
acknowledged in the cycle after ``reg_sel`` rises.

Register map
------------

======  ===============  ======  ==========  ==========================================  ==========================================
offset  name             access  reset       fields                                      side effects
======  ===============  ======  ==========  ==========================================  ==========================================
0x00    STATUS           RO      0           [3:0] live mask, bit k for link k,
                                             [4] close slot valid
0x04    CLOSE_LOW        RO      0           [31:0] C[31:0]
0x08    CLOSE_HIGH       RO      0           [15:0] C[47:32]
0x10    OCCUPANCY_k      RW      0           [12:0] entries held by bank k,              any write sets the maximum to the
                                             [28:16] largest occupancy since the         current occupancy
                                             last write or reset
0x20    LATE_k           RO      0           [31:0] writes below C
0x30    FULL_k           RO      0           [31:0] writes into a full bank
0x40    STALE_k          RO      0           [31:0] heads more than 25,000 slots
                                             behind S
0x50    RANGE_k          RO      0           [31:0] writes more than 10,000 slots
                                             ahead of S
0x60    FLUSHED_k        RO      see text    [31:0] entries emptied by a flush or a
                                             core reset, and writes from a global
                                             clear until the lane's restart item
0x80    BINNER_FULL_k    RO      0           [31:0] tags that found their binner FIFO
                                             full in lane k
0x90    RESTART_DROPS_k  RO      0           [31:0] tags that lane k's binner held
                                             when a restart item arrived
======  ===============  ======  ==========  ==========================================  ==========================================

The reset column gives the value after a core reset. The counters wrap at
2^32. FLUSHED_k is cleared only at configuration and counts across core
resets, so that it shows what each reset emptied. CLOSE_LOW and CLOSE_HIGH
are meaningful only while STATUS.close slot valid is 1. Read CLOSE_LOW
first when you need both halves of one value, and read them again if
CLOSE_HIGH changed, because C moves between the two reads. A write of
OCCUPANCY_k sets the maximum to the occupancy of the cycle in which the
write is acknowledged.

Counting rules
--------------

Every write that the queue takes is drained, counted in exactly one of
LATE, RANGE, FULL, STALE and FLUSHED, or still held in OCCUPANCY. A write
that the binner flags as of the old time base, from a global clear until
the lane's restart item, is counted in FLUSHED and never stored. The rules
are given in ``drain_protocol.rst``. A flush or core reset also empties the
output queue and the register stage in front of it. Those one to five
entries have already left their banks and are not counted. A tag that
reaches a binner and never becomes a write is counted in BINNER_FULL or
RESTART_DROPS, or in SUPPRESSED_c of the binner block, unless a core reset
drops it.
