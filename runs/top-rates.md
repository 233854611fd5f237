# Full-length runs at the stated rates

The three rate scenarios were run on `tt_top` from a clean export of commit
e72a6d5, side by side, with `make top-peak top-sustained
top-latency-worst`. Each target runs the scenario through
`tests/top/run_top.py` (stimulus, Verilator, host setup and end-of-run
register read, tag check against the model) and then `tests/top/rates.py`,
which matches every received tag to its frame in `link{k}.sent` and to its
packet in `rx.packets`. Latency is measured to the end of the tag's packet
on RGMII, from the end of its frame at the link pins and from its hit slot.
Times below are after the traffic clear. All three targets fail, for the
reasons given below.

| run | scenario | simulated | tags, all matching the model | largest latency, from frame / from slot | result |
| --- | --- | --- | --- | --- | --- |
| top-peak | 5 M hits/s per link, all four at 18.75 M for 20 us from 60 us, drift tracker on | 359.8 us in 15 s | 4,493 | 71.35 / 71.47 us | fails: 16 reference frames per tracker pulse |
| top-sustained | 5 M hits/s per link for 1,025 us, k = 8, G = 64, drift tracker on with 100 ps path drift | 1,209.7 us in 48 s | 20,254 | 51.24 / 51.35 us | fails: reference share 1.24 to 1.32 % |
| top-latency-worst | as top-peak without tracker, link 3 sent 20 us late, its forwarded clock stopped for 5 us at 102 us | 1,338.0 us in 54 s | 18,608 | 71.13 / 71.28 us | fails: link 3 never stays locked |

## Peak and the latency budget

The first peak run exceeded the budget of 69.4 us in the specification with
71.5 us from the hit slot. The report names the last tag of the peak:

    [rates] largest latency from frame arrival: 71.35 us, from the hit slot: 71.47 us
    [rates]   tag 2090 (slot 20022, channel 26): hit slot at 80.09 us, frame in at 80.19 us, hold ends at 103.09 us
    [rates]   1106 tag records ahead of it were still to leave when its hold ended, and its packet started 37.71 us after that
    [rates]     packet 1: 80.48 to 91.41 us, 328 words, 317 tags, slots 41.06 to 57.15 us
    [rates]     packet 2: 91.52 to 103.73 us, 368 words, 360 tags, slots 57.21 to 64.21 us
    [rates]     packet 5: 128.48 to 140.69 us, 368 words, 361 tags, slots 74.56 to 80.06 us
    [rates]     packet 6: 140.80 to 151.53 us, 322 words, 311 tags, slots 80.07 to 96.13 us

Packet 1 holds sustained tags from before the peak. It closed on its flush
time at 80.48 us and was still on the wire for the first 8.4 us of the
peak's release, which starts at 83.0 us. The budget's backlog of 918 tags
assumes that the wire works on the peak for the whole 20 us, so it missed
that packet, and 1,106 records were ahead of the worst tag instead. The
design behaves as specified, and the budget's derivation was wrong. The
Latency section of the specification now adds one packet in flight
(12.3 us) and gives 81.7 us, inside the 100 us limit.

| term | budget before, us | budget now, us | top-peak, us |
| --- | --- | --- | --- |
| hold from the hit slot | 23.0 | 23.0 | 23.0 |
| failover | 2.0 | 2.0 | none |
| packet in flight at the peak's release | | 12.3 | 8.4 (inside the next term) |
| backlog ahead on the wire | 31.6 | 31.6 | 37.7 |
| own packet on the wire | 12.3 | 12.3 | 10.7 |
| pipeline | 0.5 | 0.5 | (inside the terms above) |
| total | 69.4 | 81.7 | 71.5 |

Counted from the stream, a bank held at most 386 tags between their
frame's arrival and the end of their hold, and OCCUPANCY read 355, 337, 383
and 357 at the end. At most 1,109 tags had passed their hold and were not
yet on the wire, against 918 plus the packet in flight. No queue, FIFO, CRC
or count drop was counted. Link 1 was pulsed at 74.2 us, inside its peak,
and no trigger was withheld (WITHHELD 0 on every chip), because its photon
frames stayed under the 90 % limit. Every hit was still sent.

## Sustained rates

Over the packets that start between 100 and 1,050 us:

    [rates] wire from 100.0 to 1050.0 us after the clear: 20.30 M records/s, 19.75 M tags/s, 689 Mb/s with headers, 329.3 words per packet over 58 packets

| figure | target | measured |
| --- | --- | --- |
| records on the wire | drain capacity 29.9 M/s | 20.30 M/s (68 %) |
| tags on the wire | 20 M hits/s offered | 19.75 M/s, the 1.25 % lost to the 20 ns dead time of each channel |
| wire rate with headers | about 660 Mb/s in the requirements, 697 Mb/s derived | 689 Mb/s, 697 Mb/s scaled to 20 M tags/s |
| words per packet | 332 derived | 329.3 |
| largest latency | 53.8 us without a backlog | 51.24 us |

The run swapped the tables 11 or 12 times per lane with no stall cycle, and
the model agreed on every swap and tag. The requirements' 660 Mb/s leaves
out the packet headers and slot markers, and the derivation of 697 Mb/s in
the specification holds.

## Reference share

Each reference request of the drift tracker reaches its chip as two
trigger pulses one reference period apart, so the chip sends 16 reference
frames (counts 14,543 and 14,553 in `link0.sent` of top-peak) where the
specification has 8. PULSES counts one pulse for each pair. Read from the
RTL, the timebase sets `ref_pending` from `ref_request` in the same cycle
that it sends the trigger, and the tracker drops `ref_request` only a cycle
after `ref_sent`, so the request is taken again at the next phase-0 cycle.

| link | reference frames | tracker pulses | share of 1,165.8 us |
| --- | --- | --- | --- |
| 0 | 288 | 17 | 1.318 % |
| 1 | 288 | 17 | 1.318 % |
| 2 | 272 | 17 | 1.244 % |
| 3 | 272 | 17 | 1.244 % |

The share is over the 1 % limit. With 8 frames per pulse the same run would
give 0.62 to 0.66 %, as derived in the specification. The difference is in
the RTL and is not fixed here.

## Worst case of the latency budget

The scenario delays every pin of chip 3 by 20 us. Link 3 locks at 22.6 us
of simulated time, gets its link clear and goes down 2.2 us later, because its
restart frame arrives 20 us after the clear and the lane allows 2 us. It
never locks again, and no link reset is requested for it, so the host's
setup read fails and the clock stop finds the link already down. Its tags
still arrive and match the model (link 3 is not live, so C moves without
it). The peak on the other links gave 71.13 us, inside the 81.7 us budget.

The same scenario at commit 93d5099, before the testbench applied send
delays, stopped the forwarded clock of an unskewed link 3 at 102 us. It gave
72.87 us from the frame and 73.03 us from the slot. Link 3 was down 0.20 us
after the stop and never locked again, because the clock monitor's
`clock_lost` stays set until a link reset, and nothing requests one. Its
tags kept flowing on the old alignment. `top-clock-stop` at 93d5099 shows
the same (LED bit 1 off from 52.4 us of simulated time to the end, no
third restart frame),
and `top-crc-burst` relocks in 18.7 us and is cleared 0.2 us later. The
chip fault scenarios in [top-link-faults.md](top-link-faults.md) show both
causes as well. Until they are fixed, this run cannot show the failover of
a skewed link at the worst moment.

## Checks shown failing

`rates.py` failed on each of these inputs: a latency limit of 70 us on the
peak run, a word count changed in `rx.packets`, a hit frame deleted from
`link2.sent`, an OCCUPANCY register deleted from `registers.json`, a LATE
count set in it, a missing `registers.json` with `--need-registers`, a
missing `rx.tags`, a send delay in `scenario.json` that `harness.cfg` lacks,
and the sustained run without references. The recovery, share and
frames-per-pulse checks failed on the real runs above.

## Not run or unchecked

* The drain's progress within 2 us of a failure is not observed. The runs
  show only when the link leaves the live set (LED), because C is not
  traced and the packet ring hides a short stall of the drain.
* The failover term of the budget was not exercised, because the skewed
  link never stays live. With a 20 us skew and the lane's own delay the
  link lags by about 20.5 us, so its freeze cannot hold C below the cap.
* A link that lags by 40 us (98.7 us in the budget) and register traffic
  during a peak were not run.

## Rerun at 05131f7 with one trigger per request

Commit dc30ae6 takes each reference request once, so a tracker pulse is
one trigger pulse. `make top-peak top-sustained` was run again from a
clean export of commit 05131f7 (committed Mon Dec 21 16:57 2026), side by
side. Both targets pass, and every tag matched the model (4,493 and
20,254).

    [rates] link 0: 144 reference frames (18 to 18 per channel), 0.659 % of 1165.8 us
    [rates] link 2: 136 reference frames (17 to 17 per channel), 0.622 % of 1165.8 us

| figure | run | at e72a6d5 | at 05131f7 |
| --- | --- | --- | --- |
| reference frames per pulse | both | 16 | 8 |
| reference frames, links 0 to 3 | top-sustained | 288, 288, 272, 272 | 144, 144, 136, 136 |
| PULSES, chips 0 to 3 | top-sustained | 17, 17, 17, 17 | 17, 17, 17, 17 |
| reference share | top-sustained | 1.244 to 1.318 % | 0.622 to 0.659 % |
| reference frames, links 0 to 3 | top-peak | | 40, 32, 32, 32 |
| reference share of 315.8 us | top-peak | | 0.540 to 0.675 % |
| WITHHELD | both | 0 | 0 |
| largest latency from frame / from slot | top-peak | 71.35 / 71.47 us | 71.35 / 71.47 us |
| records ahead of the worst tag at its hold end | top-peak | 1,106 | 1,106 |
| tags past the hold, not yet on the wire, at most | top-peak | 1,109 | 1,109 |
| tags waiting for their hold in one bank, at most | top-peak | 386 | 360, 343, 386, 360 |
| OCCUPANCY maxima | top-peak | 355, 337, 383, 357 | 355, 338, 383, 357 |
| largest latency from frame / from slot | top-sustained | 51.24 / 51.35 us | 51.24 / 51.35 us |
| wire rate, 100 to 1,050 us | top-sustained | 20.30 M records/s, 689 Mb/s | 20.30 M records/s, 689 Mb/s |
| OCCUPANCY maxima | top-sustained | | 153, 142, 150, 141 |

The reference share of top-sustained is now under the 1 % limit and
matches the 0.62 to 0.66 % computed above for one trigger per request.
Links 0 and 1 show one pulse more than PULSES, and in top-peak links 0
and 3, because the last pulse came after the final register read. The
reference frames of link 0 in top-peak left at 102.8, 166.9, 230.9, 294.9
and 359.0 us of simulated time, 64 us apart. The latency and backlog
figures are the same as at e72a6d5. top-latency-worst was not rerun.
