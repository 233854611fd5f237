Control path
============

You control the unit with register commands carried in UDP packets to the
control port of the unit's own address (packer block, LOCAL_MAC, LOCAL_IP
and CONTROL_PORT, 21589 after reset). The receiver checks the preamble, the
FCS, the destination MAC, the IPv4 header checksum, the destination IP and
the port, and passes a well-formed command packet through a four-slot
command ring into the core domain. There an executor runs the operations on
the register bus one at a time, in packet order, and writes a reply into a
four-slot reply ring. The transmitter sends the reply to the MAC, IP and
port that the command came from, alternating with data packets at frame
boundaries.

The receiver also answers ARP requests for LOCAL_IP, sent to the broadcast
address or to LOCAL_MAC. An ARP request takes the same path as a command
packet, so requests and commands are served in arrival order. The ARP
reply goes from LOCAL_MAC and LOCAL_IP to the sender MAC and IP of the
request. Every other frame is dropped and counted (packer block, RX_DROPS).

Command packet
--------------

The UDP payload is a sequence of 32-bit words, sent big-endian. It holds
a two-word header and N operations of two words each, with N from 1 to 32.
The UDP length must be exactly 16 + 8N bytes and the IPv4 total length 20
bytes more. The UDP checksum is not checked.

==========  ==============================================================
word        contents
==========  ==============================================================
0           [31:16] magic 0x5443, [15:8] version 1, [7:0] N
1           tag, any value, returned in the reply
2 + 2i      operation i: [31] write, [30:16] ignored (write 0), [15:0] byte
            address
3 + 2i      operation i: write data, ignored by a read
==========  ==============================================================

Addresses are byte addresses of 32-bit registers, as in the register map.
An address whose two low bits are not 0 is treated as unmapped.

Reply packet
------------

The reply has the same layout and length. Words 0 and 1 are copied from
the command. Each operation returns its status and, for a read, its data.
The reply is IPv4/UDP without a UDP checksum (0), like a data packet.

==========  ==============================================================
word        contents
==========  ==============================================================
0           [31:16] 0x5443, [15:8] version 1, [7:0] N
1           tag of the command
2 + 2i      [31] write, [23:16] status, [15:0] byte address
3 + 2i      read data, 0 for a write or an error
==========  ==============================================================

======  =========  =============================================================
status  name       meaning
======  =========  =============================================================
0       OK         the block acknowledged the access
1       UNMAPPED   no register occupies the address. A read returns 0 and a
                   write is ignored. Counted in the system block
2       TIMEOUT    the block did not acknowledge within 4,096 core cycles
                   (54.6 us). Counted in the system block
======  =========  =============================================================

Execution order
---------------

The operations of a packet execute in packet order, and each one finishes
before the next starts, so the second of two operations sees the effect of
the first. A read after a write of the same address returns the written
value. Packets and ARP requests are served one at a time in arrival order,
and the operations of two packets never interleave. A packet starts only
when a reply slot is free, so a reply is never dropped for lack of space.
Instead the packet waits in the command ring.

Errors and overload
-------------------

==========================================  ====================================================
case                                        outcome
==========================================  ====================================================
bad FCS, RX_ER after the SFD, a frame       dropped, counted in FCS_ERRORS
shorter than 64 bytes or longer than
2,047 bytes (from the destination
address to the FCS)
RX_ER or a byte other than 0x55 before      ignored as a false carrier, not counted
the SFD
control port packet with a wrong magic,     dropped without a reply, counted in MALFORMED
version, N or length
frame for another MAC, EtherType,           dropped, counted in RX_DROPS
protocol, IP or port, an IPv4 header
with options, a fragment, a bad IP header
checksum, a command to the broadcast MAC,
or an ARP frame that is not a request for
LOCAL_IP
command or ARP request while all four       dropped without a reply, counted in COMMAND_FULL
command slots are full
operation on an unmapped address            status 1, executed as a read of 0 or an ignored
                                            write, the rest of the packet goes on
operation on a block that does not answer   status 2 after 4,096 cycles, the rest of the packet
                                            goes on
==========================================  ====================================================

Keep at most four command packets outstanding, and wait for their replies,
to avoid COMMAND_FULL drops.

Resets
------

An eth_rx reset drops the frame being received and every command packet
in the command ring, and resets both sides of the ring together. Each
dropped packet and the dropped frame are counted once in COMMAND_DROPS.
The frame is counted whatever it holds, because its kind is known only at
its end. A frame that is on the line during the reset is dropped and
counted, and so is one that reaches its payload, or is being stored in
the ring, before both sides of the ring run again. A packet whose last
operation is the write that resets eth_rx is answered. A packet with
operations after that write stops there, gets no reply and is counted in
COMMAND_DROPS. Its operations up to that write have taken effect. A frame
whose preamble starts in the first cycle after the reset is received.

An eth_tx reset drops the replies waiting in the reply ring and resets both
sides of that ring. They are counted in REPLY_DROPS, and so is the reply of
a packet that is running when the reset comes. A write of CONTROL that
resets eth_tx can therefore lose its own reply, so read the effect back
with a later command.

A core reset clears every counter except the queue's FLUSHED_k, then drops
everything in both rings and counts it once the reset has ended. It stops
the command ring too, so a frame that reaches its payload before the ring
runs again is dropped and counted in COMMAND_DROPS after the reset, as for
an eth_rx reset. A write of CONTROL.core reset never gets its reply.
