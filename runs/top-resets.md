# Resets, mid-traffic clears and a held eth_tx on tt_top

Each scenario resets one domain of `tt_top` in mid-traffic at 20 M hits/s
over four links, clears the counters inside 75 M hits/s peaks, or holds
eth_tx in reset for 300 us. The tag check then compares every stream with
the bit-exact model, and every tag that a reset may lose must be missing
only where the specification allows and must be counted by the registers
that it names. The figures below come from a clean clone of commit
54b3cf4, run three at a time on the shared machine with

    make top-resets BUILD=build/resets/54b3cf4

Each scenario also has its own target (`make top-reset-link2`). A run
takes 15 to 60 s of wall time for 490 to 690 us of simulated time.

## Results

| scenario | event (after the traffic clear) | tags required / optional / missing / received | lost tags and the counters | result |
| --- | --- | --- | --- | --- |
| top-reset-link0 | link 0 reset at 150 us | 5,362 / 46 / 34 / 5,374 | 34 while link 0 hunts, DOWNS_0 1, FLUSHED_0 0 | pass |
| top-reset-link1 | link 1 reset at 150 us | 5,381 / 75 / 63 / 5,393 | 63 while link 1 hunts, DOWNS_1 1, FLUSHED_1 0 | pass |
| top-reset-link2 | link 2 reset at 150 us | 5,358 / 58 / 48 / 5,368 | 48 while link 2 hunts, DOWNS_2 1, FLUSHED_2 0 | pass |
| top-reset-link3 | link 3 reset at 150 us | 5,528 / 48 / 35 / 5,541 | 35 while link 3 hunts, DOWNS_3 1, FLUSHED_3 0 | pass |
| top-reset-eth-tx | eth_tx reset at 150 us during a data frame | 2,778 / 2,647 / 456 / 4,969 | 456 in two lost packets, TX_DROPS 2, packet numbers 5 and 6 skipped, REPLY_DROPS 2 | pass |
| top-reset-eth-rx | eth_rx resets at 150 and 200 us | 5,490 / 0 / 0 / 5,490 | no tag lost, COMMAND_DROPS 0 where 1 is due | fail |
| top-reset-core | core resets at 150 and 250 us | 637 / 3,125 / 1,663 / 2,099 | 3,373 at the core resets, FLUSHED 191, 188, 236 and 212 after the last one, COMMAND_DROPS 0 where 1 is due | fail |
| top-reset-board | `rst_n` low for 2 us at 150 us | 2,594 / 1,919 / 925 / 3,588 | 1,767 at the reset, FLUSHED 101, 104, 122 and 114 | pass |
| top-mid-clear | counter clears at 70, 150 and 230 us, each 10 us into a 75 M hits/s peak | 1,857 / 6,715 / 3,002 / 5,570 | 3,002, queue FLUSHED 2,889 and RANGE 53, the rest within the link and binner counts | pass |
| top-eth-tx-hold | eth_tx held in reset from 100 to 400 us | 1,793 / 7,526 / 4,770 / 4,549 | STALE 1,083, 1,094, 1,068 and 1,110 (4,355), 415 in two lost packets, TX_DROPS 2 | pass |

Every received tag matched a model tag, no stream left a slot out of
order, and the streams started at packet 0. The largest latency was at
most 51.5 us in every run without a hold and 54.2 us in top-mid-clear.

The reset of one link left the other three links' tags required, and
every one of them arrived. The link was down for 6.7 to 11.8 us before its
relock clear. Its crossing FIFO was empty at each reset (FLUSHED 0),
because the lane drains it at the link rate, so the flush count was not
exercised. In top-mid-clear, 53 tags (11 to 15 per bank over the three clears) were
on their way to their banks at a clear edge and arrived with slots of the
old time base, more than 40 us ahead of the new S, so they were counted
as out of range. The specification names only a corrupted count as the source of
such a slot. The eth_rx resets lost no tag. The eth_tx reset cut the frame on
the wire with TX_ER (one FCS error at the receiver), dropped the packet in
flight and the open packet, and dropped the reply of a read that waited
behind the data frame, which the host expected and REPLY_DROPS counted.
Each core and board reset started a new stream after its global clear
(streams 3, 5 and 7, since a core reset and the clear that it issues each
advance STREAM_SEQUENCE).

## Accesses in the first cycle after a reset

The testbench logs the end of the core, eth_tx and eth_rx resets, and the
`first_cycle` key of a scenario checks that a host action starts on the
first `rgmii_rxc` edge after the reset ends. The actions were placed from
these logs, so a change of the reset timing makes the check fail.

| reset | access | sampled after the reset ends | outcome |
| --- | --- | --- | --- |
| eth_rx | command packet of three reads | 8.0 ns (the reset ends on an RXC edge) | answered |
| core | command packet of three reads | 2.7 ns | answered |
| board | command packet of three reads, after the core reset that follows `rst_n` | 5.3 ns | answered |
| eth_tx | first frame out | 10.3 us (a reply), first data packet 16.3 us | whole, packet 7 after 4 |
| eth_tx hold | first frame out | 5.2 us, a full packet | whole, packet 4 after 1 |
| link k | frame | every frame period | not timed |

The register reads of the core and board packets run once the packet has
arrived, so they show that the receive path and the bus work from the
first cycle on, not that the bus takes a request in its own first cycle.

## Transfers during a reset

A command that arrives while eth_rx is in reset, or while the core is in
reset, must be dropped whole and counted. In both scenarios the packet was
dropped and got no reply, and COMMANDS did not count its operations, so
nothing of it was taken. COMMAND_DROPS stayed at 0 in both, and so did
FCS_ERRORS, MALFORMED and RX_DROPS.

    [host] FAIL entry 9 (host[4] at 250 us, tag 0x00010009): op 0 read packer.COMMAND_DROPS at 0x5050: 0, expected 1 to 3
    [host] FAIL entry 16 (final read, tag 0x00010010): op 20 read packer.COMMAND_DROPS at 0x5050: 0, expected 1 to 2

The receiver in `rtl/eth/tt_eth_rx.v` returns to IDLE at its reset and
discards the rest of the frame, and while the crossing is held it moves a
frame in its payload to DISCARD, in both cases without an event. The
specification's reset table has eth_rx drop the frame being received and
count it, so top-reset-eth-rx and top-reset-core stay failing until the
receiver counts that frame.

## The held eth_tx

While eth_tx was held, the packer stalled and every bank dropped its head
once it was more than 100 us behind S, 4,355 entries in all. When the
hold ended the banks held the last 100 us of tags, and the drain sent them
at the line rate, so 780 tags left later than 100 us after their hit
slots, the oldest bank entry after 117.3 us. Six tags with slots 19,236
to 19,310 had already passed the banks when the hold began. No stale rule
reaches them, and they left in packet 4, 340.7 us after their slots and
with the right slots. The check now allows up to seven such tags (the
queue's output stage and the packer's input queue) inside the run of lost
tags.

    [check] accounting: 4770 lost, 4770 counted by rule, queue 4355, link and binner bound 298, packer 415 tags in lost packets, 0 uncounted at flushes allowed, TX_DROPS 2, 2 packet numbers skipped
    [check] note: 6 tags from slot 19236 outlasted the eth_tx hold at 174.647 us in the drain and packer

A host cannot hold eth_tx in reset through CONTROL, because the executor
starts no command while the reply ring is held, so the next request waits
for the reset to end. The testbench forces the eth_tx reset request of
`tt_resets` instead.

## Testbench and checker changes

The first runs failed in the testbench and the checker, not in the
design. Each cause was fixed in its own commit before the runs above.

| cause | before | after |
| --- | --- | --- |
| a board reset from the host sent the simulation loop back in time | top-reset-board never ended | runs in 17 s |
| the receiver measured a later stream's latency from the first clear | 2,931 late tags after a core reset | 0 |
| slots just below 0 after a mid-traffic clear were not taken modulo 2^48 | 2 marker and 2 order errors in top-mid-clear | 0 |
| the reply check wanted a rising IP identification across an eth_tx reset | 1 failure in top-reset-eth-tx | 0 |
| lost lock, new clears and a cut frame of a planned reset failed the run | every reset scenario failed | allowed only for the links and frames that the reset reaches |
| the tag check gave an eth_tx reset a fixed window | 3,743 mismatches after the hold | 0 |
| the host kept an inter-frame gap after a board reset | first command 61.3 ns after the core reset | 5.3 ns |

## Not checked

* The link's crossing FIFO never held a beat at a link reset, so FLUSHED
  was only seen at 0.
* The end of a link reset is not logged, so the first frame after it is
  not timed.
* A core reset clears the counters, so the 3,373 tags lost at the core
  resets are compared with nothing but the queue's FLUSHED counts after
  the last one.
* The core and board scenarios run with k = 16 and the drift tracker off,
  the values a core reset restores, so no swap happens and the histogram
  clear at a core reset is not seen.
* In top-mid-clear the checker followed only the first 32 possible
  histories of some channels after the lossy spans of the clears.
* Tags that leave after the hold are exempt from the 100 us latency check.
