# Murphi model checks

`make murphi` (also a prerequisite of `make model`) generates each verifier
with rumur 2025.02.02, compiles it with `gcc -O2 -mcx16` and runs it with a
five-minute limit (`model/murphi/check.sh`). `make murphi-mutants` turns each
rule of the design off in turn and passes only if every copy fails. The runs
below were made on the shared 15-core machine under a load average of 35 to
70, given with each run, so the times are longer than on an idle machine.

## Final runs

`make model` at commit 477aeb2, under a load average of 55 to 70:

| model | size | states | rules fired | time | result |
| --- | --- | --- | --- | --- | --- |
| queue_messages | 2 links, slots 0-3, 2 entries, 1 in flight | 9,608,024 | 65,297,449 | 197 s | no error |
| queue_pipeline | 2 banks, slots 0-2, 2 entries, 2 heads, cut | 3,460,509 | 23,196,884 | 170 s | no error |

```
[murphi] queue_pipeline: stopped at the 3s limit as expected
[murphi] queue_messages: 9608024 states, 65297449 rules fired in 197s., 197s wall, exit 0
[murphi] queue_pipeline: 3460509 states, 23196884 rules fired in 170s., 170s wall, exit 0
```

Before the cut, the pipeline model took 8,104,752 states and 81,463,796
rules, 275 s in the first run, 202 s at commit 115edfc with a lighter
load, and 413 s in a later run under load, past the limit.

## Cut of the pipeline model

The pipeline model let a lane event, a step of S and a packer stall fall in
one cycle in every combination, and it kept the last drained slot for the
whole run although it only matters while a lower entry is still held. Its
8.1 M states needed about 1,550 s of processor time, so it passed the limit
only on a quiet machine.

Three changes cut it. Each lane event (write, mark step, lock change) has
its own ruleset, so no state evaluates the guards of parameter values that
the event does not use. This changes no state or rule count. The model
forgets the last drained slot once nothing held or on its way in lies below
it, which changes no verdict, because every accepted write is at or above
C. A lane event no longer shares its cycle with a step of S or a packer
stall, which leaves out their coincidence in one cycle (see the drain
protocol document).

| model | states | rules fired | processor time | wall time |
| --- | --- | --- | --- | --- |
| before, at 0bc58fc | 8,104,752 | 81,463,796 | 1,548 s | 138 s at load 14 |
| own ruleset per lane event | 8,104,752 | 81,463,796 | not taken | 510 s at load 50 to 70 |
| and last drained slot forgotten | 4,759,733 | 45,940,104 | 785 s | 315 s at load 50 to 70 |
| and no step or stall with a lane event, dc30b12 | 3,460,509 | 23,196,884 | 348 s | 155 s at load 50 |

Two cuts were tried on the model of 0bc58fc and not kept. A packer that is
always ready gave 6,618,709 states and 44,189,523 rules, and S stepping
only in cycles without a lane event gave 6,698,981 states and 65,746,200
rules. Stalls only in cycles without a lane event, with the forgotten slot,
gave 4,271,557 states.

**Stale drops hide the block.** The cut model with `STALE_DROPS` on passed
in 3,328,895 states and 147 s, and was committed so at 99ee2d4. Its copy
without the block then passed as well in `make murphi-mutants`:

```
[murphi] queue_pipeline_BLOCK_RULE: 3752762 states, 24180236 rules fired in 130s., 130s wall, exit 0
[murphi] queue_pipeline_BLOCK_RULE: FAIL, expected an error and the run was clean
```

With STALE at 1 an entry turns stale once S is two slots past it, and the
likely cause, not traced, is that the lower entry is dropped as stale
before it can leave out of order. The stale drops were switched off again
at 477aeb2. The one-off run of commit 6c29ad3 with stale drops on (8,520,525
states, 606 s, no error) was made without the block copy and says nothing
about the order either.

`make murphi` now starts with the pipeline model under a 3 s limit, which
must stop it, and `model/murphi/check.sh` fails any run that the limit
stops or that outlasts it, and refuses a limit above 300 s.

## Rules turned off

`make murphi-mutants` at commit 477aeb2. The state counts change from run
to run, because the threads stop at the first error that any of them finds.
The mark take-over rows come from the earlier models and were not run again.

| model | rule off | states | result |
| --- | --- | --- | --- |
| queue_messages | late drop | 155,182 | drain output out of slot order |
| queue_messages | block | 280,680 | drain output out of slot order |
| queue_messages | join | 159 | close slot moved backwards |
| queue_messages | live window | 25 | settled close slot stays within the live window, failed |
| queue_messages | mark take-over | 9,848,876 | no error (run before the join at the cap) |
| queue_pipeline | block | 260,239 | drain output out of slot order |
| queue_pipeline | block sees the write of its cycle | 2,060,709 | drain output out of slot order |
| queue_pipeline | join at the cap (join at C) | 28,954 | close slot moved backwards |
| queue_pipeline | mark take-over | 5,853,508 | no error (model before the cut) |

The mark take-over rule is not needed for the order while the block is in
place, in either model, and is kept as a second guard for counted links.

## Failed runs and their fixes

**Undefined reads.** The first message-model run stopped on a read of an
undefined entry when a bank shifted its entries after a drain. The shift
now copies only the entries that are held, and undefines the freed one.

**Binner out of order.** The next run found an order error after 7.4 M
states in which a lane wrote slot 1 and then slot 0 under one mark. The
environment, not the queue, was wrong: a binner writes in slot order. The
binner rule was then written as the contract has it (a write at or above
the previous mark, and the binner releases a slot only once its mark has
reached it), and the bank checks the order of what it receives.

**Size.** With five slots, two items in flight and the last write tracked
per lane, the message model passed 100 M states without finishing in five
minutes. It was cut to four slots and one item in flight. The pipeline
model first set its input ports with separate rules between clock edges,
which multiplied the states by every order of those rules, and ran past
five minutes at slots 0-3 with four entries and three heads. Each clock now
carries one lane event, and the model was cut to slots 0-2, two entries and
two heads (5.46 M states, 84 M rules, 249 s). Rumur's liveness check made
the run ten times slower and was replaced by the deadlock check below.
Writes above the same-cycle mark (the binner's own case) then took the
pipeline model to 12.2 M states at 325 s with one link down at a time, and
the two close-slot stages to 8.5 M states at 430 s without lock events, so
lock events and stale drops were turned off in it. The message model covers
both. The same writes in the message model ran past ten minutes, so that
model takes every write at or below its same-cycle mark.

**Drain idle bound.** A bound of four cycles on the time the drain may idle
with an entry waiting at or below C failed at 875,782 states: bank 0 held a
closed entry while bank 1 refilled after a write into an empty bank, and
each refill blocks the pick for up to four cycles. The waits of two banks
add up, so the bound was replaced by a check that a quiet cycle with a
closed entry waiting always changes the state.

**Block mutant that could not fail.** The first copy with the block blind
to the write of its own cycle stopped on a read of the undefined floor, an
error of the copy rather than of the design. The copy now records the floor
of that write and only leaves the block low in its first cycle, and fails
on the slot order.

**Close slot in two stages.** Forming C in two stages to meet 100 MHz broke
the join at C: the pipeline model with the join compared against the
current C (JOIN_AT_CAP off) moves C backwards. Joining at the cap passes.

## Release run at 31d98ea

`make model` in the release run ([release-1.0.md](release-1.0.md)), on a
lightly loaded machine, checked the message model in 33 s (9,608,024
states) and the cut pipeline model in 31 s (3,460,509 states), both
without error, after the planted 3 s limit stopped the pipeline model as
expected.

## Not checked

The models leave out the 16-bit extension window, pointer wrap, more than
two banks or two entries, flushes and counter widths (see the drain protocol
document). The pipeline model has no lock events and no stale drops, two
prefetch registers against the RTL's three, and no cycle in which a lane
event meets a step of S or a packer stall. It checks deadlock as a quiet
cycle that changes nothing, not as a longer cycle of states. The
counterexample traces in `tests/cases/queue/*.pipeline.trace` were made
with the model before the cut, whose single `clock` ruleset carried the
event kind as a parameter, and were not made again. The message model took
128 s to 197 s under a load of 50 to 70, and was not cut. The mark
take-over copies were not run again on the cut model.

## Release 1.1 run at 56e66cb

`make model` in the first release 1.1 run: the message model 9,608,024
states in 28 s and the pipeline model 3,460,509 states in 26 s, no error.

## Restart count model

`model/murphi/restart_count.m` checks the restart-frame count of one lane
against a chip whose frames lag on its link: the reader's 9-bit `due`,
`exact` and `clear_hold`, the relock link clear of the core and the core
reset. It checks that every frame the lane passes belongs to the chip's
latest clear, that a restart frame that ends the wait is the latest
clear's, and that a take-down only follows a restart frame lost while the
count was exact. Progress is checked with two rumur liveness properties
(from every state the lane can reach locked and not waiting once the host
is quiet or busy, and a held global clear request can be served). A
liveness failure prints no trace that `check.sh` reads, so progress is
also checked as an invariant, which allows at most one clear that restarts
the age of a locked count that is not exact before the count is exact
again. At most three frames are on the link, so at most three clears are
outstanding, and `due` stops at 4, one above them, as 511 lies above the
263 clears that the limit allows.

**Take-down after an unlocked read.** The first model, written against
the reader of 7c18092, failed with every switch on (488 states): a restart
frame read while the link is not locked takes `due` to 0 without ending
the wait, the lock then raises `exact` with the lane still waiting, and
the limit took the link down although no frame was lost. The shortest
trace (single-threaded, 414 states):

```
Startstate "power-up", busy: false fired.
Rule "frame lost while unlocked" fired.
Rule "restart limit" fired.
Rule "host requests a global clear" fired.
Rule "core clears the chip" fired.
Rule "reader reads a frame" fired.
Rule "link locks" fired.
Rule "restart limit" fired.
```

In the RTL such a read can come in the cycle after an alignment loss,
because `locked_core` falls one cycle before `hold` rises. The reader now
takes the link down at the limit only while `due` is not 0
(`EXPECTS_FRAME_RULE`), and the relock link clear ends the wait.
`link-restart-count` has the case.

| run | states | rules fired | result |
| --- | --- | --- | --- |
| reader of 7c18092 | 488 | 1,603 | link taken down with no restart frame lost |
| every switch on | 1,860 | 9,060 | no error, both liveness properties hold |

```
[murphi] restart_count: 1860 states, 9060 rules fired in 0s., 0s wall, exit 0
[murphi] restart_count: PASS
```

### Rules turned off

`make murphi-mutants`, restricted to the restart count copies (the load
was not recorded). The error that a copy reports can differ between
runs, because the threads stop at the first error that any of them finds.

```
[murphi] restart_count_COUNT_UNLOCKED_RULE: error found as expected: restart frame of an earlier clear ends the wait
[murphi] restart_count_COUNT_UNLOCKED_RULE_WIDE_COUNT_RULE: error found as expected: restart frame of an earlier clear ends the wait
[murphi] restart_count_RESET_UNKNOWN_RULE: error found as expected: restart frame of an earlier clear ends the wait
[murphi] restart_count_HOLD_RULE: error found as expected: limit of a count that is not exact postponed twice
[murphi] restart_count_WIDE_COUNT_RULE: error found as expected: restart frame of an earlier clear ends the wait
[murphi] restart_count_EXPECTS_FRAME_RULE: error found as expected: link taken down with no restart frame lost
```

| rule off | result |
| --- | --- |
| clears found unlocked are counted | restart frame of an earlier clear ends the wait |
| the same, and `due` stops at 2 (the rule of 9028cec) | restart frame of an earlier clear ends the wait |
| a core reset sets `due` to the top | restart frame of an earlier clear ends the wait |
| global clears held | limit of a count that is not exact postponed twice |
| `due` wide enough for every clear on the link (stops at 2) | restart frame of an earlier clear ends the wait |
| the limit takes the link down only while a frame is due | link taken down with no restart frame lost |

The copy without the hold also fails the first liveness property once the
postponement check is removed (1,399 states). A name that is not in the
model fails at once, and a copy that stays clean fails with "expected an
error and the run was clean".

### Not checked

The model has one chip and one link, so the holds of the other lanes, which
only delay global clears further, are left out. Frames carry no count, S or
offset, only whether they are restart frames and whether they were sent
since the latest clear, and at most one ordinary frame lies between two
restart frames. The restart limit is an event that can come once no restart
frame is on the link and no clear that can go is waiting, and the age is a
flag. `exact`, `clear_hold` and the relock flags change in the same step
as their inputs, without the register delay. A link fault and its flush
are one event, and unlocked reads may come at any time while the link is
unlocked, which is wider than the RTL's single cycle. A core reset and its
global clear are one event, and, like every clear, need room on the link.
Four and five frames on the link were run only on the first model without
unlocked reads (2,735 and 5,010 states, no error) and are not part of
`make murphi`.
