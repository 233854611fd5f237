# Count slips, latency at the accepted limit and drain failover

Every run below is a `tt_top` run in Verilator from a clean export, with
the targets of `mk/top_limits.mk` and the fault targets. The final runs
are from commit 5b94f7a, which holds the slot check of the link receiver
(c9c9a79, ad9962c) and its specification (ee9714d). They were made side
by side with

    make -k -j6 BUILD=... top-chip-slip top-latency-limit top-failover-lag \
        top-faults top-clock-stop top-crc-burst top-latency-worst top-smoke

and all 14 targets passed. The same targets at 91078bc, before the queue's
loop variable was renamed and with pauses of C logged from 0.1 us, gave
the same slip and latency figures. The slip scenario was also run on
commit 0bc58fc, the RTL before the slot check, with the test files of
91078bc that its target uses (`run_top.py`, the chip model and
testbench, `recovery.py`, `slips.py`, `model/check.py` and the
scenario).

## Count slips

`top-chip-slip` runs four links at 5 M hits/s for 1 ms with the drift
tracker on (INTERVAL 64 us, g = 4). Seven sampler stops are placed 2 ns
after a sampler edge, so that a stop of n periods misses exactly n edges.
The stops on link 2 start at both phases of the link clock divider.

| link | stop at, us after the traffic clear | sampler periods |
| --- | --- | --- |
| 1 | 200.002 | 1 |
| 2 | 350.002 | 5 |
| 1 | 500.002 | 2 |
| 3 | 500.002 | 4 |
| 0 | 600.002 | 3 |
| 2 | 650.006 | 5 |
| 1 | 800.002 | 5 |

The chip model missed exactly n edges at every stop. `slips.py` found
every idle frame and every hit frame of all four links at its true count
less the slots lost since the last clear, for example

    [slips] link 1: 4744 hit frames checked, 0 off the slipped count, 243 carrying a count behind by 1 slots: 40, 2 slots: 175, 5 slots: 28
    [slips] link 2: 15973 idle frames checked, 0 off the slipped count

At 0bc58fc the 1- and 2-period stops on link 1 stayed unseen, and every
later tag of link 1 was early until the 5-period stop at 800 us took the
link down.

    [recovery] problem: link 1: 2225 of 4714 tags differ from their hits, first at 274.0 us (-3 slots fits 1151, -1 slots fits 1074)
    [slips]    1  200.002      1  800.078        804.840  nothing within the bound
    [slips] problem: registers.json lacks link.SLIPS_0 or link.CLOCK_LOSSES_0

At 5b94f7a the slot check took link 1 down 3.2 us and 23.4 us after the
two stops, inside the bound of INTERVAL + 10 us = 74 us, and the link was
cleared again 8.2 and 7.3 us later. Every tag after the bound was within
1 ns of its hit's true time, and the model check passed.

    [slips]    1  200.002      1  203.184        211.400  the reference check
    [slips]    1  500.002      2  523.411        530.760  the reference check
    [slips] link 1: SLIPS 2, 2 slips for the reference check, CLOCK_LOSSES 1, 1 slips for the clock check

| figure | 0bc58fc | 5b94f7a |
| --- | --- | --- |
| 1-period stop on link 1 taken down after | not within 74 us (600 us, by the 5-period stop) | 3.2 us, slot check |
| 2-period stop on link 1 taken down after | not within 74 us (300 us, by the 5-period stop) | 23.4 us, slot check |
| stops of 3 to 5 periods taken down after | 0.08 us, clock check (5 of 5) | 0.08 us, clock check (5 of 5) |
| SLIPS, links 0 to 3 | register absent | 0, 2, 0, 0 |
| CLOCK_LOSSES, links 0 to 3 | 1, 1, 2, 1 | 1, 1, 2, 1 |
| link 1 tags off their true time after the bound | 2,225 of 4,714 | 0 of 4,642 |
| link 1 tags excused inside the bound | 723 | 143 (8 and 135) |
| tags lost, all while the link hunted | 269 | 333 |
| model check | pass, 0 mismatches | pass, 0 mismatches |
| target | fails | passes |

The lost tags are the hits that reached the chip between the take-down and
the relock, which the specification does not count. The losses at
0bc58fc are fewer because link 1 went down once instead of three times.

Every stop of 3, 4 or 5 periods was taken down by the clock check within
0.08 us, and CLOCK_LOSSES equals those stops on every link. The
specification allows such a stop to pass the clock check, but none did
here, so the slot check was seen at the top level only for slips of 1 and
2 slots. `slips.py` therefore requires SLIPS_k to equal the slips that the
clock check had not already taken down within 1 us, not all slips.

The model check needed two changes to follow a slip. A relock is now
given to the latest lossy fault of the link before it, because at 0bc58fc
the relock at 804.8 us was given to the stop at 200 us, whose span then
took in most of the run. A slip's span now expects the receiver to stop
at the fall of the lock LED rather than at the stop. Before that, the
history that kept every frame after the stop ranked last and was pruned,
and with drift tracking on no other history gave the right tags. Without
both changes the check reported 4,597 mismatches on a first run at 0bc58fc
with the first four stops only.

## Latency at the accepted limit

`top-latency-limit` needs a link that is joined in C and lags by nearly
the 40 us liveness limit during the 75 M hits/s peak. A chip cannot fall
further behind than its link allows, so the scenario builds the lag in two
parts. Link 3 is sent 20 us late, which keeps it joined, and a burst of
502 hits at 20 ns spacing on one of its channels from 49.96 to 60 us fills
its chip queue just before the four links run at 18.75 M hits/s for 20 us
from 60 us. The host reads 32 registers at 110 us, and the reply (302
bytes, 2.6 us on the wire) goes out while the peak's backlog drains.

    [rates] largest lag of a frame's arrival behind its tag's slot, by link: 0.47 us, 1.08 us, 1.30 us, 39.02 us
    [rates] largest latency from frame arrival: 91.43 us, from the hit slot: 91.57 us (times below are after the first clear)
    [rates]     packet 3: 105.36 to 117.57 us, 368 words, 362 tags, slots 57.71 to 62.84 us
    [rates]     other frame: 117.68 to 120.16 us
    [rates]     packet 4: 120.27 to 132.48 us, 368 words, 361 tags, slots 62.85 to 68.00 us
    [rates]     other frame: 132.59 to 133.17 us

The second reply (64 bytes) answers the host's follow-up read. The wire
was busy from 93.04 us until the worst tag's packet ended at 170.13 us,
with both replies inside. No tag was lost and no drop counter moved.

The worst tag (slot 78.58 us, frame in at 78.69 us) was released when
link 3's frame of the same count arrived at 115.01 us, at a lag of
36.3 us, and its packet then waited for the wire.

| term | budget, us | measured, us |
| --- | --- | --- |
| hold from the frame's arrival until C passes the slot | 40.0 | about 36.4 |
| failover | 2.0 | none (no link failed) |
| packet in flight, backlog ahead and reply frames | 12.3 + 31.6 + 2.6 | about 42.8, to the packet's start at 157.92 us |
| own packet on the wire | 12.3 | 12.2 |
| pipeline | 0.5 | inside the terms above |
| total | 101.3 | 91.43 |

The wire's schedule was set by the release of the peak's first slots, at
the largest lag of 39.02 us, so a lag of 40 us would move it by about
1 us, to about 92.4 us. An earlier run of the same scenario at 6a7e4a1
with a 476-hit burst lagged 38.06 us and gave 91.28 us. The budget's 98.7 us plus
one reply frame exceeds 100 us because it adds the full packet in flight
to a backlog that already assumes the wire worked on the peak for its
whole 20 us. The run stays 8.6 us inside the limit, so the design is not
changed, and the budget in the specification is left as it is.

## Failover of the drain

The testbench logs every pause of 50 ns or more between two valid advances
of the queue's close slot C. On its cap C moves by 10 slots every 40 ns,
and while it follows a link it moves with that link's items. `failover.py`
measures from the end of the failing link's last whole frame at the pins
to the advance that ends the pause of C under way within 2 us of that
frame.

| scenario | link | fault | last frame, us | link down, us | failover |
| --- | --- | --- | --- | --- | --- |
| top-smoke | 2 | CRC burst | 55.025 | 55.344 | < 0.05 us |
| top-clock-stop | 1 | forwarded-clock stop | 49.947 | 50.078 | < 0.05 us |
| top-crc-burst | 3 | CRC burst | 60.025 | 60.343 | < 0.05 us |
| top-chip-clock-stop | 1 | 10 us sampler stop | 49.947 | 50.078 | < 0.05 us |
| top-chip-clock-stop-short | 2 | 100 ns sampler stop | 49.947 | 50.078 | < 0.05 us |
| top-skew-rejoin | 3 | CRC burst, 20 us late link | 60.025 | 60.343 | < 0.05 us |
| top-skew-rejoin-short | 3 | CRC burst, 1.5 us late link | 60.031 | 60.343 | < 0.05 us |
| top-all-links-lost | 0 to 3 | sampler, clock stops, silent | 99.975 | 100.077 to 100.080 | < 0.05 us |
| top-latency-worst | 3 | forwarded-clock stop, 20 us late link | 101.947 | 102.077 | < 0.05 us |
| top-failover-lag | 3 | forwarded-clock stop, link holding C | 89.947 | 90.077 | 0.16 us |

Times are after the link's first clear, and every run is at 5b94f7a.
`top-skew-rejoin-late-start` has only faults from power-up, with no frame
before them, so it has no figure. In `top-all-links-lost` no link is left
after 100 us, so C runs on its cap S - 5,750 alone and kept advancing.

In every scenario but `top-failover-lag` the failing link lagged by less
than 23 us, so C ran on its cap and never waited for that link. Those rows
show that no failure stopped the drain, not how fast the drain leaves a
link that holds it. In `top-failover-lag` link 3 is the link of
`top-latency-limit` with a 476-hit burst, and its last hit frame before
the stop lagged 32.7 us. C followed its frames in steps of 53 ns up to
90.103 us, taking the frames that were already in the receiver when the
clock stopped, and then moved with S on its cap. The figure of 0.16 us is
the end of its last step on the link. The largest latency in that run was
66.45 us.

## Failure of the lagging link with a reply on the wire

`top-failover-lag-reply` is `top-latency-limit` with a CRC burst of 1 us
on link 3, timed to meet the reply to the host's 32-register read at
110 us. The runs used an export of 35a83f2 with the testbench changes of
this record, because the RTL in the working tree was being changed and its
register reads failed the host check, and were made with

    make -k -j3 BUILD=... top-limits

in which all five targets passed. `rates.py` now takes
`--need-reply-at-fault`, which fails unless a frame other than a data
packet is on the wire when each faulted link goes down.

The reply was on the wire from 117.68 to 120.16 us. The first corrupted
frame left at 118.211 us and the link went down at 118.530 us, after 4 bad
frames. Link 3's last good frame carried a count 29.6 us behind S, more
than the 23 us of the cap S - 5,750, so by the rules of the close slot it
held C.

    [failover]    3  crc_burst    118.211    118.211 118.530    < 0.05
    [rates] link 3 crc_burst at 118.21 us, then (us after it): down 0.32, locked 8.32, live 8.35, cleared 8.55, first_tag 67.43, a reply frame on the wire as it went down
    [rates] largest latency from frame arrival: 91.43 us, from the hit slot: 91.57 us (times below are after the first clear)
    [rates]     other frame: 117.68 to 120.16 us
    [rates]     packet 7: 157.92 to 170.13 us, 368 words, 355 tags, slots 78.56 to 96.89 us

`close.pauses` holds no pause of C of 50 ns or more after 117.63 us, so C
kept advancing through the failure. The frames that were already in the
receiver when the burst began carried C until the link went down, and C
then moved on its cap. The failover is therefore under 0.05 us, the
logging step, against the 2 us limit.

| figure | `top-latency-limit` | `top-failover-lag-reply` |
| --- | --- | --- |
| largest latency from frame arrival | 91.43 us | 91.43 us |
| largest latency from the hit slot | 91.57 us | 91.57 us |
| failover | none (no link failed) | < 0.05 us |
| tags received | 5,842 | 5,658 |
| lost on link 3 | 0 | 184: 96 while it hunted, 88 within LATE 3, RESTART_DROPS 1 and `link.DROPS` |
| link 3 down, locked, cleared after the burst | - | 0.32, 8.32, 8.55 us |
| model check | pass, 0 mismatches | pass, 0 mismatches |

The worst tag (slot 78.58 us) was released when link 3's frame of its
count arrived at 115.01 us, before the burst, so the failure did not move
the largest latency. The tags of links 0 to 2 that the failover released
(slots up to 96.89 us instead of 94.80 us) went into packet 7, which
ended at 170.13 us in both runs.

A variant with the host's read at 100 us and the burst at 105.8 us, where
link 3 lagged about 38 us, was run once and is not a target. Its reply
still waited behind packet 3 and went out at 117.68 us, so no reply was on
the wire at the failure, and `--need-reply-at-fault` failed it. Its
failover was also under 0.05 us, and its largest latency was 82.63 us,
because the failure released the peak's tags 9 us earlier. Apart from
the pause between its last frame and its take-down, a failure of the link
that holds C can only end the hold of the other links' tags sooner, so the
combination does not raise the latency above the run without a failure by
more than the failover.

### After the pipelined register bus (56e66cb)

In the release run of 56e66cb the scenario failed as written:

    [rates]     packet 4: 117.69 to 129.90 us, 368 words, 361 tags, slots 62.85 to 68.00 us
    [rates]     other frame: 130.01 to 132.49 us
    [rates] FAIL: link 3 crc_burst at 118.21 us: no frame other than a data packet was on the wire when the link went down

The read now answers three core cycles later per register, so the reply
was not ready before packet 4 started and went out after it. The burst
was moved to 130.5 us, 0.5 us into the reply as before, and the scenario
passes in a clean clone of that commit with the new time:

    [failover]    3  crc_burst    130.531    130.531 130.850    < 0.05
    [rates] link 3 crc_burst at 130.53 us, then (us after it): down 0.32, locked 8.32, live 8.35, cleared 8.55, first_tag 65.24, a reply frame on the wire as it went down
    [rates] largest latency from frame arrival: 91.45 us, from the hit slot: 91.58 us (times below are after the first clear)

The largest latency is that of `top-latency-limit` at this commit, and the
failover is under 0.05 us.

## Checks shown failing

* `slips.py` failed on the run at 0bc58fc (above), on a run folder with
  one idle count raised by one, with one hit count lowered by one in
  `link1.sent`, and with one window's `slots_behind` set to 2.
* `recovery.py --tolerance-ps 1000` failed on the run at 0bc58fc.
* `failover.py` failed on `top-clock-stop` with a pause of C added from
  0.5 to 3 us after the last frame, and on a folder without
  `close.pauses`.
* `rates.py --need-reply` failed on `top-failover-lag`, which sends no
  reply during its busy period.
* `rates.py --need-reply-at-fault` failed on the variant above, whose
  reply waited behind a data packet, and on `top-latency-limit`, which has
  no fault.

## Not run or unchecked

* No slip of 3 to 5 slots reached the slot check at the top level. That
  path is covered only by `unit-ref-slip`, which was not run here.
* A pause of C shorter than 50 ns is not logged, so the failovers on the
  cap are given as a bound.
* The latency limit was run at a 39.0 us lag, not at 40 us, because the
  lag of a Poisson-fed chip queue cannot be set closer to the liveness
  limit without the risk of crossing it.
* The failure of the lagging link met the reply at a lag of 29.6 us, not
  39 us. A reply can only go out between data packets, which ended at
  105.25 and 117.57 us in this schedule, so it cannot be on the wire when
  the worst tag is released at 115.01 us.
* `top-chip-slip`, `top-latency-limit`, `top-failover-lag`,
  `top-trigger-wander` and `top-failover-lag-reply` are not in CI. `make top-all` runs them through
  `make top-limits`. `failover.py` runs in CI through
  `top-smoke`.
