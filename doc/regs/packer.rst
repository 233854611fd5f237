Packer and MAC registers
========================

The packer and MAC block sits at byte address 0x5000. It holds the
addresses and ports of the data stream and of the control path, the flush
time of the packer, and the counters of the packer, the transmitter, the
receiver and the control path. Offsets below are byte offsets. Registers
are 32 bits wide, and bits not listed read 0 and ignore writes, except a
ranged field, which compares the whole written word. Every
access is acknowledged in the cycle after it is selected, except a counter
read in the 16 cycles after a core reset, which waits until the counters
are cleared.

Register map
------------

======  ==============  ======  ==========  ===========================================  ===============================================
offset  name            access  reset       fields                                       legal range, clamp and side effects
======  ==============  ======  ==========  ===========================================  ===============================================
0x00    LOCAL_MAC_HIGH  RW      0x00000254  [15:0] own MAC, bits 47:32                   any value
0x04    LOCAL_MAC_LOW   RW      0x54000001  [31:0] own MAC, bits 31:0                    any value
0x08    LOCAL_IP        RW      0x0A000002  [31:0] own IPv4 address (10.0.0.2)           any value
0x0C    DEST_MAC_HIGH   RW      0x0000FFFF  [15:0] data destination MAC, bits 47:32      any value
0x10    DEST_MAC_LOW    RW      0xFFFFFFFF  [31:0] data destination MAC, bits 31:0       any value
0x14    DEST_IP         RW      0x0A000001  [31:0] data destination IPv4 (10.0.0.1)      any value
0x18    DATA_PORTS      RW      0x54545454  [31:16] data source port, [15:0] data        any value
                                            destination port (21588 each)
0x1C    CONTROL_PORT    RW      0x00005455  [15:0] control UDP port (21589)              any value. Replies leave from this port
0x20    FLUSH_TIME      RW      1200        [10:0] core cycles from a packet's first     16 to 1,200. A value outside is clamped and
                                            record to its close                          counted
0x24    PACKETS         RO      0           [31:0] data packets closed
0x28    RECORDS         RO      0           [31:0] tag records written
0x2C    MARKERS         RO      0           [31:0] slot-marker records written
0x30    STALLS          RO      0           [31:0] cycles a record waited for a free
                                            packet buffer
0x34    TX_DROPS        RO      0           [31:0] data packets dropped by crossing
                                            resets, queued, in flight or being written
0x38    FCS_ERRORS      RO      0           [31:0] received frames with a bad FCS,
                                            RX_ER, or a bad length
0x3C    ARP_REPLIES     RO      0           [31:0] ARP replies queued
0x40    COMMANDS        RO      0           [31:0] register operations executed
0x44    MALFORMED       RO      0           [31:0] control packets with a bad header or
                                            length
0x48    RX_DROPS        RO      0           [31:0] good frames not for this unit or not
                                            understood
0x4C    COMMAND_FULL    RO      0           [31:0] commands and ARP requests dropped
                                            because the command ring was full
0x50    COMMAND_DROPS   RO      0           [31:0] command packets and received
                                            frames dropped by a crossing reset
0x54    REPLY_DROPS     RO      0           [31:0] replies dropped by a crossing reset
0x58    STALE           RO      0           [31:0] tags dropped because they were more
                                            than 25,000 slots behind S when the
                                            packer would have written them
======  ==============  ======  ==========  ===========================================  ===============================================

The reset column gives the value after a core reset. The counters wrap at
2^32. An event reaches its counter within 18 core cycles, plus one cycle
for every counter read in that time, so a read just after an event can
miss it. The default own MAC is the locally administered address
02:54:54:00:00:01. The default data destination is the broadcast MAC, so
the stream reaches a host on a point-to-point link before you set its
address. Set DEST_MAC to the host's MAC on a shared network.

A MAC address changes as a whole. A write of LOCAL_MAC_HIGH or
DEST_MAC_HIGH is held and does not change the address in use. The next
write of the matching low register (LOCAL_MAC_LOW or DEST_MAC_LOW) puts
the held high half and the new low half in use in the same cycle. To
change an address, write the high half and then the low half. A write of
the low half alone keeps the high half in use, and a write of the high half
alone changes nothing that is sent or received. Each register reads back
the value last written to it, so a read of a high register can show a half
that is not yet in use. A core reset sets both the held and the in-use
halves to the reset values.

The addresses, IP addresses and ports reach eth_tx and eth_rx through a
handshake crossing. Every frame that starts 1 us or more after the write
of the low half uses the new address. A transmitted frame takes all its
addresses and ports when it starts, and the receiver checks each frame
against one whole set of values, so no frame is sent with or accepted by a
mix of old and new halves. Frames that start within 1 us of the write can
use either the whole old or the whole new address.

A new FLUSH_TIME applies from the next packet that opens. A packet that
is dropped after it closed, while queued or in flight, is counted in both
PACKETS and TX_DROPS. A packet abandoned while it was being written is
counted in TX_DROPS only, and its packet sequence number is skipped.

STALE counts the tags that the packer drops under the stale rule of the
specification (Drops). They are never written, so RECORDS does not count
them, and the banks' own STALE counters in the queue block do not count
them either.
