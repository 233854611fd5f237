# Chip faults and link scenarios on tt_top

The six scenarios of `mk/top_faults.mk`, `top-smoke` and the two earlier
fault scenarios `top-clock-stop` and `top-crc-burst` were run on the real
top level from a clean clone of commit 21ef9ed with `make <target>
BUILD=<own folder>`, four runs at a time. `top-skew-rejoin-late-start` was
run again from a clean clone of commit 8ee6960, which changes only that
scenario file. For the two earlier scenarios `tests/top/recovery.py` was
run by hand on their run folders.

In these runs the host sets the registers, clears the traffic through the
system control register once every link has locked, and reads every
register at the end into `registers.json`. Fault times count from that
traffic clear. Each fault scenario keeps the faulted link's hits out of its
fault window, from 25 us before the window to `recovery_us` after it
(50 us, or 100 us for all links lost). The runs therefore show recovery
and tag times, not the handling of tags in flight at the fault.

## Fault kinds

| setting | effect in the chip model |
| --- | --- |
| `sampler_stop` | The sampler clock stops. The chip neither counts nor sends, and its forwarded clock and data pins hold. It restarts on the reference grid with its count behind by the missed edges, and hits inside the stop are lost. |
| `clock_stop` | Only the forwarded clock is held low. The chip keeps counting and the data pins keep running. |
| `silent`, `garbage` | The link pins are held low, or the data pins carry noise under a running clock. A window with `start_us` 0 lasts its length from power-up. |
| `send_delay_us` (link entry of the scenario) | Every pin of the chip leaves this much later, so its hits and idle counts lag S by that time. |

## How recovery is measured

`recovery.py` computes the tag of every generated hit at its generated
count, which is the hit's slot after the traffic clear, and compares every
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

Recovery is from the end of the window to the arrival of the link's first
tag after it, which is bounded below by the hits that the scenario kept
out. Relock is from the end of the window to the rise of LED bit k.

## Results

| scenario | fault | simulated | tags expected / received / model mismatches | tags off their true time | relock after the end | first tag after the end | largest latency | result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| top-chip-clock-stop | link 1 sampler stopped 10 us at 50 us | 404.7 us | 3,946 / 3,946 / 1 | 673 of 673 on link 1, 2,499 slots early | never | 68.8 us | 51.2 us | fail |
| top-chip-clock-stop-short | link 2 sampler stopped 100 ns at 50 us | 404.7 us | 3,988 / 3,988 / 0 | 730 of 731 on link 2, every one after the stop 25 slots early | stayed locked | 78.7 us | 51.2 us | fail |
| top-skew-rejoin | link 3 send delay 20 us, CRC burst 1.5 us at 60 us | 432.1 us | 3,980 / 3,980 / 1, host check fails | 0 | never, down since 2.2 us after its first lock | 83.3 us | 50.9 us | fail |
| top-skew-rejoin-short | link 3 send delay 1.5 us, CRC burst 1.5 us at 60 us | 409.3 us | 3,923 / 3,923 / 0 | 0 | 16.4 us, link clear 0.2 us later | 83.3 us | 50.7 us | pass |
| top-skew-rejoin-late-start (8ee6960) | link 2 garbage for 20 us and link 3 silent for 35 us after power-up | 428.9 us | 4,372 / 4,372 / 0 | 0 | locks 10.1 us and 3.5 us after its window | | 51.3 us | pass |
| top-all-links-lost | all four links lost for 3 ms at 100 us (links 0 and 1 sampler stop, link 2 forwarded clock, link 3 silent) | 3,459.6 us | 2,863 / 1,979 / 893 | 0 | never, on any link | none on links 0 and 1, 139.4 us on links 2 and 3 | 51.3 us | fail |
| top-clock-stop | link 1 forwarded clock stopped 5 us at 50 us | 404.8 us | 3,627 / 3,627 / 1 | 0 | never | 138.3 us | 51.1 us | fail |
| top-crc-burst | link 3 CRC burst 1.5 us at 60 us | 404.8 us | 4,039 / 4,039 / 0 | 0 | 16.4 us, link clear 0.2 us later | 131.8 us | 50.8 us | pass |
| top-smoke | none | 299.8 us | 2,581 / 2,581 / 0 | 0 | | | 51.4 us | pass |

The one model mismatch of top-chip-clock-stop, top-skew-rejoin and
top-clock-stop is the checker's rule that a lossy fault which takes the
link down is followed by a relock clear. top-all-links-lost breaks that
rule on all four links and adds the 884 missing tags and five problems
with the drop counters. Each 400 us run took 13 to 21 s of simulation, and the 3.5 ms run
took 58 s.

## The chip model counted one slot late after a link clear

The chip model rebased its pending hits at every clear after the first by
the count of the edge before the clear edge, so after each link clear it
sent every hit one slot late. Because every link got a link clear when it
locked after the power-up clear, every top-level run was affected, and
`model.check` passed because it follows the sent frames. Commit e6687ed
rebases on the count of the clear edge.

| run | tags off their true time before (stored run folders of commit 115edfc) | after (21ef9ed) |
| --- | --- | --- |
| top-crc-burst | all 4,039 one slot late, the 153 of link 3 after its second link clear two slots late | 0 |
| top-clock-stop | all 3,627, one slot late | 0 |

## No link reset after a lost clock or restart frame

After a stop of its forwarded clock the link never locks again:

    [top]    94.140 us: leds fd
    [top]    94.167 us: leds dd
    [chip 1] 103.928 us: sampler restarts 2499 slots behind, 0 hits lost
    [check] problem: link 1: no relock clear follows its sampler_stop at 50 us, which takes the link down
    [recovery] problem: link 1: 673 of 673 tags differ from their hits, first at 100.1 us (-2499 slots fits 673, ...)

The final read gives link.STATUS_1 = 6, which is aligned with the clock
lost. The clock monitor of `tt_link_rx` sets `clock_lost`, and a missing
restart frame sets `restart_lost`. Both are cleared only when a link reset
completes. The reset table of the specification (section Resets) has the
core assert the link reset when the link goes down, but `tt_top` drives
`link_reset_request` from the register bits alone. The hunt in the link
clock domain is aligned, as the later tags arrive (after the sampler stop
it never left lock, with HUNTS_1 = 1), and the reader passes the items on
with the old offset, because it does not wait for `locked`. So no relock,
no link clear and no new offset follow, and after a 10 us sampler stop
every later tag of the link is 10 us early.

In `top-all-links-lost` links 0 and 1 restart 750,000 slots behind, which
the ±2^19 extension places 298,576 slots ahead of S. The queue drops every
later tag of those links as out of range (queue.RANGE_0 = 458 and
RANGE_1 = 426, the 884 missing tags). Links 2 and 3 kept counting, so
their tags returned with correct times and the queue did not block, but
no link counted as locked or live again (link.STATUS_k = 6 on all four).
The stored run folder of `top-clock-stop` at 115edfc shows the same, with
LED bit 1 low from 52.4 us to the end and no restart frame on link 1 after
the stop.

The relock path of review row 12 (link clear at the relock after a
sampler stop) is therefore not reached at the top level.

## A stop shorter than the clock monitor is not seen

A 100 ns sampler stop stays below the 160 ns limit of the clock monitor,
and the frame stream resumes without a bad frame. The link never goes down
and every later tag of link 2 is 25 slots (100 ns) early, which
`model.check` passes. Any fix that relies on a relock does not cover this
case.

## A 20 us send delay misses the restart limit

Link 3 with a 20 us send delay locks 22.6 us after power-up, and the
restart frame of its link clear leaves 20 us after the clear, past the
2 us restart limit:

    [top]    22.620 us: leds 7f
    [top]    24.847 us: leds f7

`restart_lost` then holds the link down for the rest of the run
(link.STATUS_3 = 18, aligned with the restart lost). The host's first
status read finds link 3 unlocked and fails. The tags are still correct,
because the late restart frame ends the wait and the chip's count was
never disturbed, and the CRC burst at 60 us passes without a relock or a
link clear. A chip whose output lags by more than about 2 us cannot
complete a link clear, so the 2 us restart limit and the 20 us skew
allowance of the close slot conflict for this kind of skew. Review row
13's case, a returning link 20 us below C, is not reached, because the
skewed link never counts as locked. With a 1.5 us delay the link drops at
the burst, relocks 16.4 us after it, is cleared and returns with every tag
at its true time.

## Late link at start-up

Link 2 locks at 30.1 us and link 3 at 38.5 us after power-up, against
13.0 to 14.3 us for the others. The host waits for every link, so the
traffic clear comes at 68.1 us instead of 43.9 us, and all four links then
carry exact tags. With this host a link cannot join during traffic at
start-up, and a link that does not lock within about 70 us stops the run
at the 100 us clear deadline.

## Not checked

* Hits inside the fault windows. Rerun every scenario here with
  `suppress_hits` false once the checker accounts for lost hits.
* The live-link rule with no live link, which `top-all-links-lost` shows
  only through the tags of links 2 and 3.
* A late link joining during traffic, which the host's start does not
  allow.

## Link recovery at 3ff2fc6

The link receiver now resets its own link whenever the link goes down, for
a take-down of its own, a clock slip or a lost restart frame, so the link
hunts again, locks and gets a link clear and a new offset. Items of a link
that is not locked, or not yet past its restart frame, no longer reach the
lane. A clock check counts link clock cycles against core cycles (5 per 3)
and takes the link down at a drift of 2 cycles, which catches every
sampler stop of 24 ns or more instead of only stops over 160 ns. The
restart limit is 42 us, which covers a chip whose output lags by the 40 us
liveness limit, and the lane drops the restart frames of earlier clears
that are still on their way. The rules are in the specification (Counter
clears, Hunting and lock, Clock check).

The runs below are from clean clones: before at 153c662, after at b5cd39b,
whose link RTL is that of 3ff2fc6 (the later commits change documents and
unit tests only). `top-chip-clock-stop-short` before comes from the same
clone run alone.

| scenario | before (153c662): tags off / relock / result | after (b5cd39b): tags off / relock after the end / result |
| --- | --- | --- |
| top-chip-clock-stop | 673 of 673 on link 1, 2,499 slots early / never / fail | 0 / 6.0 us, link clear 0.2 us later / pass |
| top-chip-clock-stop-short | 730 of 731 on link 2, 25 slots early / stayed locked / fail | 0 / 16.1 us, down 0.1 us after the start / pass |
| top-skew-rejoin | 0 / never, model and host checks fail / fail | 0 / 7.3 us / pass |
| top-skew-rejoin-short | 0 / 16.4 us / pass | 0 / 9.4 us / pass |
| top-skew-rejoin-late-start | 0 / locks after its window / pass | 0 / locks after its window / pass |
| top-all-links-lost | 0, but 884 of 2,863 tags missing / never / fail | 0, 2,863 of 2,863 / 9.9 to 13.8 us / pass |
| top-clock-stop | 0 / never / fail | 0 / 9.0 us / pass |
| top-crc-burst | 0 / 16.4 us / pass | 0 / 7.3 us / pass |
| top-smoke | 0 / | 0 / / pass |

Every run after the change passes `model.check` and `recovery.py`, and
the largest latency stays at 50.7 to 51.5 us. The 10 us sampler stop now
reads

    [top]   124.727 us: leds fd
    [chip 1] 134.652 us: sampler restarts 2501 slots behind, 0 hits lost
    [top]   140.673 us: leds df
    [recovery]    1  sampler_stop   50.0    60.0    50.1    66.0    66.1     66.2      110.1      144.9      84.9

and the 100 ns stop

    [top]   124.727 us: leds fb
    [chip 2] 124.750 us: sampler restarts 25 slots behind, 0 hits lost
    [recovery]    2  sampler_stop   50.0    50.1    50.1    66.2    66.2     66.4      100.4      128.8      78.7

In `top-skew-rejoin` link 3 now stays locked from 22.6 us after power-up
and takes its restart frames 20 us after each clear. At the CRC burst it
goes down, relocks 7.3 us after the end, is cleared 0.2 us later and
leaves the live set for 9.5 us while its restart frame is on its way, as
its watermark falls 40 us behind S. `top-latency-worst` (`make
top-latency-worst`, same clone) also passes now: link 3 goes down 0.08 us
after its 5 us forward clock stop, relocks 13.17 us after it and is
cleared 0.23 us later, and the largest latency is 71.13 us from the frame.

The relock link clear now waits while the restart frame of the chip's
latest clear can still arrive. After power-up that is the clear that
follows the core reset, which no link sees, so the first link clears come
42 us after it, at 44.2 us, instead of at each lock (13 to 14 us). The
host waits for them, so the traffic clear moves from 42.7 us to 73.4 us
of simulated time and every run is about 31 us longer. In
`top-skew-rejoin-late-start` the traffic clear comes at 74.6 us, closer to
the host's 100 us deadline than before.

## Link receiver alone at 3ff2fc6

`make link-ooc` (four seeds, one receiver, clocks one third above their
use) gave clk_core 97.9 to 109.8 MHz after the first version of the clock
check, with seed 3 failing 100 MHz on the path from the synchronized count
through the slip to the counter adders. With the decoded count, the slip
event, the link-down request and the flushed beat count registered:

| seed | clk_link (target 166 MHz) | clk_core (target 100 MHz) |
| --- | --- | --- |
| 1 | 199.96 MHz | 145.65 MHz |
| 2 | 196.54 MHz | 140.73 MHz |
| 3 | 198.81 MHz | 151.84 MHz |
| 4 | 199.40 MHz | 154.70 MHz |

`link-synth` gives 1,536 LUTs (1,138 LUT4, 191 CCU2C, 8 DPR16X4) and 1,618
flip-flops, against 1,477 LUTs and 1,572 flip-flops at 153c662.

## Checks shown failing

Both planted faults were run on copies of the link RTL and testbenches of
b587c4c. With the clock check's tolerance widened to a drift of 13 cycles,
`link-smoke` reported the items of the 96 ns stop and the late take-downs:

    ERROR 166926667: clock stop to link down (ns) is 173, expected 1 to 150
    ERROR 187100000: item kind 1 coarse 33883 sent after the chip's count slipped was delivered
    ERROR 188700000: 96 ns stop to link down (ns) is 2011, expected 1 to 150

With the reader taking every restart frame as the last one due,
`unit-crc-hunt` reported the link clear and global clear answered 20 us
late:

    FAIL: item delivered before the restart frame of the latest clear at 760873334 ps

## Still open

* A sampler stop of 1 to 5 periods can slip the count by up to 5 slots
  without being caught (specification, Clock check).
* The lane cannot tell the restart frame of a clear made while it was down
  from that of a later clear when both arrive after it has locked again.
  Only a chip whose output lags by more than its relock time can show
  this, and no scenario does.
* `model.check` still treats a clock stop under 160 ns as one that does
  not take the link down, and the short stop passed it because it allows
  the relock.
* Hits inside the fault windows are still kept out, as above.
