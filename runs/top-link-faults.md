# Chip faults and link scenarios on tt_top

The six scenarios of `mk/top_faults.mk`, `top-smoke` and the two earlier
fault scenarios `top-clock-stop` and `top-crc-burst` were run on the real
top level from a clean clone of commit ccf5375 with `make <target>
BUILD=<own folder>`. The recovery figures below come from
`tests/top/recovery.py` of commit d165b9c, run again on the same run
folders. It differs from the ccf5375 version only in how it names a slot
error.

Each scenario keeps the faulted link's hits out of its fault window, from
25 us before the window to `recovery_us` after it (50 us, or 100 us for
all links lost). The runs therefore show recovery and tag times, not the
handling of tags in flight at the fault.

## Fault kinds

| setting | effect in the chip model |
| --- | --- |
| `sampler_stop` | The sampler clock stops. The chip neither counts nor sends, and its forwarded clock and data pins hold. It restarts on the reference grid with its count behind by the missed edges, and hits inside the stop are lost. |
| `clock_stop` | Only the forwarded clock is held low. The chip keeps counting and the data pins keep running. |
| `silent`, `garbage` | The link pins are held low, or the data pins carry noise under a running clock. A window with `start_us` 0 starts at power-up. |
| `send_delay_us` (chip entry) | Every pin of the chip leaves this much later, so its hits and idle counts lag S by that time. |

## How recovery is measured

`recovery.py` computes the tag of every generated hit at its generated
count, which is the hit's slot after the first clear, and compares every
received tag with it. `model.check` cannot do this, because it runs the
lanes on the frames as the chip sent them, so a chip whose count lags
passes it. The script also maps every tag to its packet, which gives its
arrival. For each fault window it reads lock (LED bit k) and liveness (LED
bit k + 4) from `sim.log` and the link clear from `link{k}.sent`. It fails
on a tag that differs from its hit's tag, on a faulted link that does not
lock again within 1 ms, and on a later hit whose tag does not arrive within
1 ms of the end of the window. Planted into a passing run folder, one tag
moved by one slot, a removed relock report and a shortened `rx.packets`
each made it fail.

Times are in us after the link's first clear. Recovery is from the end of
the window to the arrival of the link's first tag after it, which is
bounded below by the hits that the scenario kept out.

## Results

| scenario | fault | simulated | tags expected / received / mismatches | tags off their true time | locked again | first tag after the end | largest latency | result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| top-chip-clock-stop | link 1 sampler stopped 10 us at 50 us | 307.2 us | 3,946 / 3,946 / 0 | 673 of 673 on link 1, all 2,499 slots early | never | 68.8 us | 51.2 us | fail |
| top-chip-clock-stop-short | link 2 sampler stopped 100 ns at 50 us | 307.2 us | 3,988 / 3,988 / 0 | 730 of 731 on link 2, every one after the stop 25 slots early | stayed locked | 78.7 us | 51.2 us | fail |
| top-skew-rejoin | link 3 send delay 20 us, CRC burst 1.5 us at 60 us | 326.3 us | 3,980 / 3,980 / 0 | 0 | never, down since 2.2 us after its first lock | 83.3 us | 50.9 us | fail |
| top-skew-rejoin-short | link 3 send delay 1.5 us, CRC burst 1.5 us at 60 us | 308.4 us | 3,923 / 3,923 / 0 | 0 | 17.3 us after the end, cleared 0.2 us later | 83.3 us | 50.7 us | pass |
| top-skew-rejoin-late-start | link 2 garbage until 40 us, link 3 silent until 80 us | 307.2 us | 3,527 / 3,527 / 0 | 0 | 5.2 us and 15.4 us after the end | 88.9 us and 81.1 us | 51.3 us | pass |
| top-all-links-lost | all four links lost for 3 ms at 100 us (links 0 and 1 sampler stop, link 2 forwarded clock, link 3 silent) | 3,362.0 us | 2,863 / 1,979 / 884 | 0 | never, on every link | none on links 0 and 1, 139.4 us on links 2 and 3 | 51.3 us | fail |
| top-clock-stop | link 1 forwarded clock stopped 5 us at 50 us | 307.3 us | 3,627 / 3,627 / 0 | 0 | never | 138.3 us | 51.1 us | model check passes, recovery fails |
| top-crc-burst | link 3 CRC burst 1.5 us at 60 us | 307.3 us | 4,039 / 4,039 / 0 | 0 | 17.3 us after the end | 131.8 us | 50.8 us | pass |
| top-smoke | none | 202.2 us | 2,581 / 2,581 / 0 | 0 | | | 51.4 us | pass |

Each 300 us run took 11 to 13 s of simulation, and the 3.4 ms run took
63 s.

## The chip model counted one slot late after a link clear

The chip model rebased its pending hits at every clear after the first by
the count of the edge before the clear edge, so after each link clear it
sent every hit one slot late. Because every link gets a link clear when it
locks, every top-level run was affected. `model.check` follows the sent
frames and passed. Commit e6687ed rebases on the count of the clear edge.

| run | tags off their true time before (stored run folders of commit 115edfc) | after (ccf5375) |
| --- | --- | --- |
| top-crc-burst | all 4,039 one slot late, the 153 of link 3 after its second link clear two slots late | 0 |
| top-clock-stop | all 3,627, one slot late | 0 |

## No link reset after a lost clock or restart frame

After a stop of its forwarded clock the link never locks again:

    [top]    52.407 us: leds fd
    [top]    52.433 us: leds dd
    [chip 1] 62.209 us: sampler restarts 2499 slots behind, 0 hits lost
    [top] stopped at 307.2 us (drained) after 11.2 s, ...
    [recovery] problem: link 1: 673 of 673 tags differ from their hits, first at 100.1 us (-2499 slots fits 673, ...)

The clock monitor of `tt_link_rx` sets `clock_lost`, and a missing restart
frame sets `restart_lost`. Both are cleared only when a link reset
completes. The reset table of the specification (section Resets) has
the core assert the link reset when the link goes down, but `tt_top`
drives `link_reset_request` from the register bits alone. The hunt in the
link clock domain is aligned again, as the link's later tags arrive, and
the reader passes its items on with the old offset, because it does not
wait for `locked`. So no relock, no link clear and no new offset follow. After a 10 us sampler stop every later tag of the link is
10 us early. In `top-all-links-lost` links 0 and 1 restart 750,000 slots
behind, which the ±2^19 extension places 298,576 slots ahead of S, so
every later hit of those links is missing (inferred from the extension
rule, as no drop counter is read). Links 2 and 3 kept counting, so their
tags returned with correct times and the queue did not block, but none of
the four links counted as locked or live again. The stored run folder of
`top-clock-stop` at 115edfc shows the same, with LED bit 1 low from 52.4 us
to the end and no restart frame on link 1 after the stop.

The relock path of review row 12 (link clear at the relock after a
sampler stop) is therefore not reached at the top level.

## A stop shorter than the clock monitor is not seen

A 100 ns sampler stop stays below the 160 ns limit of the clock monitor,
and the frame stream resumes without a bad frame. The link never goes down
and every later tag of link 2 is 25 slots (100 ns) early. Any fix that
relies on a relock does not cover this case.

## A 20 us send delay misses the restart limit

Link 3 with a 20 us send delay locks 22.6 us after power-up, and the
restart frame of its link clear leaves 20 us after the clear, past the
2 us restart limit:

    [top]    22.620 us: leds 7f
    [top]    24.847 us: leds f7

`restart_lost` then holds the link down for the rest of the run. The tags
are still correct, because the late restart frame ends the wait and the
chip's count was never disturbed, and the CRC burst at 60 us passes
without a relock or a link clear. A chip whose output lags by more than
about 2 us cannot complete a link clear, so the 2 us restart limit and
the 20 us skew allowance of the close slot conflict for this kind of skew.
Review row 13's case, a returning link 20 us below C, is not reached,
because the skewed link never counts as locked. With a 1.5 us delay the
link drops at the burst, relocks 17.3 us after it, is cleared and
returns with every tag at its true time.

## Not checked

* Hits inside the fault windows. Rerun every scenario here with
  `suppress_hits` false once the checker accounts for lost hits.
* Drop counters, because the testbench reads no register.
* The live-link rule with no live link, which `top-all-links-lost` shows
  only through the tags of links 2 and 3.
