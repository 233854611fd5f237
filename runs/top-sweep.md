# Every top-level scenario at aae45f9

Every target of `make top-all` passes at commit aae45f9: 36 targets with
38 Verilator runs of `tt_top`, since `top-planted` runs the smoke scenario
three times. No tag differs from the bit-exact model in any run without a
planted fault, and each of the three planted faults was caught. The
earlier run records were made at several commits while the RTL changed,
and this record shows where every scenario stands at one commit.

## Running the sweep

The runs come from a clean clone of aae45f9, three at a time on the shared
machine while place and route runs went on beside them:

    git clone -q <repository> sweep-aae45f9
    git -C sweep-aae45f9 checkout -q aae45f9
    cd sweep-aae45f9
    make -k -j3 top-all BUILD=$PWD/build > top-all.log 2>&1
    python3 <tree>/tests/top/sweep.py build top-all.log --repo .

Make ran for 652 s of wall time and exited with status 0. The Verilator
model was built once in 128 s, and the longest run, `top-cal-swap`,
simulated 7,192.8 us in 217 s. The clone predates `sweep.py`, so the script
was run from a later working tree with `--repo` pointing at the clone,
which makes it read the clone's own make files.

`tests/top/sweep.py` prints the table below. It gets the targets of the
goal, their run folders and the checks that follow `run_top.py` in each
target (`recovery.py`, `rates.py`, `lanes.py`) from `make -n --trace`. You
give it the build folder and the make log, and it exits with 0 when every
target passed, 1 when a target failed, and 2 when it cannot read a run
folder or the log.

| column | source |
| --- | --- |
| result | the target's exit status in the make log: `FAIL` when make reports an error for it, `caught` for a passing planted run, `FAIL` and "did not run" when its start line or its folder is missing |
| simulated | `end_ps` of `rx.summary.json`, which must agree with the stop line of `sim.log` |
| expected, optional, received, mismatches | the closing summary line of `check.log` |
| lost | the checker's lost tags over all four links, which must equal the total of its accounting line |
| lost tags by counter | the queue counters above zero summed over the links, the link bound and the packer's lost records and STALE from the accounting line, and the tags lost while a link hunted or at a core reset, which no counter sees |
| largest latency | `max_latency_ps` of `rx.summary.json`, from the hit slot to the end of its packet |
| first failing line | the first line that failed, in the order in which the checks run |

The failing line is searched in the receiver check (recomputed with the
functions of `run_top.py` from `rx.summary.json`), then `host.log`,
`check.log` and last the lines of the later checks in the make log. For a
planted run it is the line that caught the fault. The later checks write
their verdicts only to the make log, where three runs interleave, so the
script takes such a line only when no other run of the same check was
printing at the time. A target that passes leaves no line of make in the
log, so the script also counts the PASS lines of each check and fails when
the passing targets need more than the log holds. It fails as well on a
line of `check.log` or of make that it does not know, on a `check.log`
without its summary, lost-tag, counter or accounting lines, on a missing
`registers.json` and on a passing target whose folder shows a failure.

## Results

The table is the output of `sweep.py` as printed.

| scenario | result | simulated | expected | optional | received | mismatches | lost | lost tags by counter | largest latency | first failing line |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| top-crc-burst | pass | 437.9 us | 4,039 | 0 | 4,039 | 0 | 0 | - | 50.8 us |  |
| top-clock-stop | pass | 437.9 us | 3,627 | 0 | 3,627 | 0 | 0 | - | 51.1 us |  |
| top-dark | pass | 417.9 us | 3,846 | 0 | 3,846 | 0 | 0 | - | 51.0 us |  |
| top-false-lock | pass | 277.9 us | 1,237 | 0 | 1,237 | 0 | 0 | - | 51.5 us |  |
| top-planted-fine | caught | 533.3 us | 6,806 | 135 | 6,828 | 2 | 123 | RESTART_DROPS 2, 123 while hunting | 78.7 us | [check] missing: slot 7559 channel 30 fine 58624 |
| top-planted-fcs | caught | 533.3 us | 6,806 | 135 | 6,469 | 363 | 123 | RESTART_DROPS 2, packer lost 359, 123 while hunting | 78.7 us | [run_top] receiver check: fcs_errors = 1 |
| top-planted-reply | caught | 533.3 us | 6,806 | 135 | 6,828 | 0 | 123 | RESTART_DROPS 2, 123 while hunting | 78.7 us | [host] FAIL entry 2 (setup: reset values, tag 0x00010002): op 20 read packer.REPLY_DROPS at 0x5054: 1, expected 0 |
| top-chip-clock-stop | pass | 437.8 us | 3,946 | 0 | 3,946 | 0 | 0 | - | 51.5 us |  |
| top-chip-clock-stop-short | pass | 437.7 us | 3,988 | 0 | 3,988 | 0 | 0 | - | 51.2 us |  |
| top-skew-rejoin | pass | 456.9 us | 3,980 | 0 | 3,980 | 0 | 0 | - | 50.9 us |  |
| top-skew-rejoin-short | pass | 439.0 us | 3,923 | 0 | 3,923 | 0 | 0 | - | 50.7 us |  |
| top-skew-rejoin-late-start | pass | 437.8 us | 4,372 | 0 | 4,372 | 0 | 0 | - | 51.3 us |  |
| top-all-links-lost | pass | 3492.6 us | 2,863 | 0 | 2,863 | 0 | 0 | - | 51.3 us |  |
| top-cal-swap | pass | 7192.8 us | 141,468 | 0 | 141,468 | 0 | 0 | - | 51.6 us |  |
| top-cal-stall | pass | 1692.8 us | 30,059 | 0 | 30,059 | 0 | 0 | - | 51.6 us |  |
| top-drift | pass | 2192.8 us | 39,153 | 0 | 39,153 | 0 | 0 | - | 51.6 us |  |
| top-peak | pass | 392.8 us | 4,493 | 0 | 4,493 | 0 | 0 | - | 71.5 us |  |
| top-sustained | pass | 1242.8 us | 20,254 | 0 | 20,254 | 0 | 0 | - | 51.4 us |  |
| top-latency-worst | pass | 1362.8 us | 18,601 | 7 | 18,608 | 0 | 0 | - | 71.3 us |  |
| top-reset-board | pass | 492.8 us | 2,594 | 1,919 | 3,588 | 0 | 1,767 | FLUSHED 441, 1,767 at a core reset | 51.5 us |  |
| top-reset-core | pass | 492.7 us | 637 | 3,125 | 2,099 | 0 | 3,373 | FLUSHED 827, 3,373 at a core reset | 51.1 us |  |
| top-reset-link0 | pass | 492.8 us | 5,362 | 46 | 5,374 | 0 | 34 | RESTART_DROPS 1, 34 while hunting | 51.5 us |  |
| top-reset-link1 | pass | 492.8 us | 5,381 | 75 | 5,393 | 0 | 63 | RESTART_DROPS 1, 63 while hunting | 51.4 us |  |
| top-reset-link2 | pass | 492.8 us | 5,358 | 58 | 5,368 | 0 | 48 | RESTART_DROPS 1, 48 while hunting | 51.3 us |  |
| top-reset-link3 | pass | 492.9 us | 5,528 | 48 | 5,541 | 0 | 35 | RESTART_DROPS 1, 35 while hunting | 51.4 us |  |
| top-reset-eth-tx | pass | 492.8 us | 2,778 | 2,647 | 4,969 | 0 | 456 | packer lost 456 | 51.4 us |  |
| top-reset-eth-rx | pass | 492.8 us | 5,490 | 0 | 5,490 | 0 | 0 | - | 51.4 us |  |
| top-mid-clear | pass | 492.9 us | 1,857 | 6,715 | 5,570 | 0 | 3,002 | FLUSHED 2,942, RESTART_DROPS 12, link bound 206 | 54.2 us |  |
| top-eth-tx-hold | pass | 692.8 us | 1,793 | 7,526 | 4,540 | 0 | 4,779 | STALE 4,355, packer lost 415, packer STALE 9 | 117.3 us |  |
| top-clears-apart | pass | 422.8 us | 1,791 | 4,863 | 4,791 | 0 | 1,863 | FLUSHED 1,831, RESTART_DROPS 12, link bound 73 | 54.8 us |  |
| top-clears-close | pass | 392.8 us | 1,630 | 4,223 | 3,646 | 0 | 2,207 | FLUSHED 2,176, RESTART_DROPS 11, link bound 96 | 49.0 us |  |
| top-crc-burst-hits | pass | 437.9 us | 4,278 | 26 | 4,283 | 0 | 25 | RESTART_DROPS 1, 25 while hunting | 51.2 us |  |
| top-small-k | pass | 4892.9 us | 129,255 | 0 | 129,255 | 0 | 0 | - | 50.5 us |  |
| top-drift-ramp | pass | 592.8 us | 7,840 | 0 | 7,840 | 0 | 0 | - | 51.4 us |  |
| top-losses-core | pass | 412.9 us | 1,850 | 2,354 | 3,276 | 0 | 1,944 | FLUSHED 571, 1,944 at a core reset | 51.3 us |  |
| top-losses-link | pass | 412.9 us | 5,181 | 40 | 5,202 | 0 | 19 | RESTART_DROPS 1, 19 while hunting | 51.3 us |  |
| top-losses-eth-tx | pass | 412.9 us | 2,659 | 2,562 | 4,895 | 0 | 326 | packer lost 326 | 51.3 us |  |
| top-losses-eth-rx | pass | 412.9 us | 5,221 | 0 | 5,221 | 0 | 0 | - | 51.3 us |  |

The largest latency lies between 49.0 and 54.8 us in 32 of the 38 runs,
below the 100 us that the receiver check allows. `top-peak` and
`top-latency-worst` reach 71.5 and 71.3 us in their 75 M hits/s peak, and
the planted runs 78.7 us, since the smoke scenario fills the packet ring
with FLUSH_TIME at 16. In `top-eth-tx-hold` the tags that waited out the
300 us hold left up to 117.3 us after their slots, which the receiver
check excuses for a held eth_tx.

## Failures

No target failed, so there is no cause to report. The planted runs show
the catch the make file requires of them:

    [run_top] planted fine fault caught: tag check exited with status 1
    [run_top] planted fcs fault caught: fcs_errors = 1; sequence_gaps = 1; host reply check exited with status 1; tag check exited with status 1
    [run_top] planted reply fault caught: host reply check exited with status 1

Three scenarios that an earlier record lists as failing pass here.

| scenario | earlier record | then | at aae45f9 |
| --- | --- | --- | --- |
| top-reset-eth-rx | runs/top-resets.md, 54b3cf4 | COMMAND_DROPS 0 where 1 is due | pass, COMMAND_DROPS 1 |
| top-reset-core | runs/top-resets.md, 54b3cf4 | COMMAND_DROPS 0 where 1 is due | pass, COMMAND_DROPS 2 |
| top-clears-close | runs/top-clears.md, 05131f7 | old tags in the next stream, 4 order and 4 marker errors | pass, RANGE 0 |

Commit 35a3bf5 counts a command frame lost to an eth_rx or core reset in
COMMAND_DROPS, and commit 9e559e0 drops every write from a global clear
until the lane's own restart item passes the binner and counts it as
FLUSHED. These are the likely reasons, but no run was made between the
commits to confirm them. RANGE is 0 in `top-mid-clear` and
`top-clears-apart` as well, where the earlier records show 53 and 21.

## Checks of the sweep

Each bad input below was planted in a copy of the build folder and the
log, and the script refused it.

| planted input | script output | exit |
| --- | --- | --- |
| summary line removed from `top-dark/check.log` | `check.log: no tag summary line` | 2 |
| unknown `[check] link 9` line in `top-peak/check.log` | `check.log:4: cannot parse` | 2 |
| `[check] PASS` changed to FAIL in `top-drift-ramp` | `verdict FAIL disagrees with 0 mismatches` | 2 |
| `rx.summary.json` of `top-reset-core` removed | `No such file or directory` | 2 |
| stop line removed from `top-dark/sim.log` | `no single stop line at 417.9 us` | 2 |
| `registers.json` of `top-peak` removed | `No such file or directory` | 2 |
| last line of `top-drift/host.log` removed | `no PASS or FAIL line at its end` | 2 |
| folder `top-small-k` removed | `target top-small-k did not run` | 2 |
| unknown `make: ***` line in the log | `cannot parse make line` | 2 |
| every `[rates] PASS` removed from the log | `the log holds 0 rates PASS lines, but the passing targets need 6` | 2 |
| a mismatch added to `top-losses-link/check.log`, target passing | `target top-losses-link passed, but its folder shows` | 2 |
| the same with its make error line | row FAIL, `[check] missing: slot 1 channel 2 fine 3` | 1 |
| a `[recovery] problem:` line and a make error for `top-skew-rejoin` | row FAIL with that line | 1 |
| a `[lanes] FAIL:` line and a make error for `top-drift` | row FAIL with that line | 1 |

## Not checked

* No target failed, so the search for a failing line ran only on the
  planted inputs above.
* The later checks' lines are attributed by their place in an
  interleaved log. A line that cannot be attributed is reported as not
  found, never guessed, and the PASS lines are counted per check rather
  than per target.
* The receiver check of the sweep calls the functions of `run_top.py`, so
  a fault in them would go unseen by both.
