# Counter clears, small k and lost tags on tt_top

These runs try the checker's rules for several clears, loss accounting and
calibration counters on the real top level. Each ran from a clean clone of
commit 05131f7:

    BUILD=<own folder> python3 tests/top/run_top.py tests/cases/top/<scenario>.json

Every scenario goes through the host's setup, clears the traffic through
CONTROL and reads every register into `registers.json` after the run, so
the checker compares every lost tag with the counters. The four ran side
by side, the 200 to 400 us scenarios in about 130 s each and `top-small-k`
in 302 s.

| scenario | what it does | streams | tags expected / optional / lost / received | counted | result |
| --- | --- | --- | --- | --- | --- |
| `top-clears-apart` | three counter clears 51 to 60 us apart, 28 M hits/s with two 20 us peaks at the link rate | 4 | 1,791 / 4,863 / 1,863 / 4,791 | queue 1,831 (FLUSHED 1,810, RANGE 21), link DROPS 23, binner 12 at most | pass |
| `top-clears-close` | the same with the clears 46, 30 and 65 us apart | 4 | 1,630 / 4,223 / 2,559 / 3,309 | queue 2,511 (FLUSHED 2,496, RANGE 15), link DROPS 23 | fail |
| `top-crc-burst-hits` | `top-crc-burst` with the hits of link 3 kept in its window | 1 | 4,261 / 43 / 41 / 4,267 | none: all 41 were lost while link 3 hunted | pass |
| `top-small-k` | k = 8, G = 1,040, 28 M hits/s for 4.7 ms, three rounds on every channel | 1 | 129,255 / 0 / 0 / 129,255 | | pass |

A second set ran from a clean clone of commit c698163, which holds the
reset scenarios under the names `top-reset-*`. Commit 92d0840 renamed them
`top-losses-*` without other change. The RTL of c698163 resets a link
whenever it goes down and waits up to 42 us for a restart frame, and every
link's DROPS now reads about 70 in a run that loses no tag.

| scenario | what it does | streams | tags expected / optional / lost / received | counted | result |
| --- | --- | --- | --- | --- | --- |
| `top-losses-core` | core reset at 100 us, 24 M hits/s | 2 | 1,850 / 2,354 / 1,944 / 3,276 | queue FLUSHED 571, which the reset keeps; the rest was lost at the reset, whose counters it clears | pass |
| `top-losses-link` | reset of link 1 at 100 us | 1 | 5,181 / 40 / 19 / 5,202 | none: all 19 were lost while link 1 hunted | pass |
| `top-losses-eth-tx` | eth_tx reset at 100 us | 1 | 2,659 / 2,562 / 326 / 4,895 | packer RECORDS less the tags received, 326; TX_DROPS 1 with one packet number skipped | pass |
| `top-drift-ramp` | drift tracker on, g = 3, references every 64 us, 300 ps ramp over 400 us | 1 | 7,840 / 0 / 0 / 7,840 | | pass |

`top-losses-eth-rx` (eth_rx reset at 100 us) ran from a clean clone of
commit 78d0fa7: 5,221 tags expected and received, none optional and none
lost, which passes.

The lost tags of `top-crc-burst-hits` are the 37 optional tags that did
not arrive and 4 corrupted photons. The link's LED was low for every one
of them, and the specification does not count frames that arrive while a
link hunts. CRC_ERRORS_3 is 4, the bad frames seen while locked.

In `top-small-k` the model makes 24, 24, 24 and 25 rebuilds and 24 swaps
per lane, 3 on every channel, and the registers read the same
(REBUILDS_k, SWAPS_k). Every swap came at least 84,050 cycles after its
rebuild ended, so the model expects no stall, and STALL_CYCLES_k is 0.

## Old tags in the new stream after a short epoch

`top-clears-close` fails. Its second epoch lasts 30 us, so S is 7,500 at the
clear that ends it. The tags that the lanes still had in the decoder and
calibration pipelines at that clear reach the binner after the queue's
flush, and the binner releases some of them before its restart item
arrives. Their slots lie less than 10,000 above the new S, so the queue
stores them as future entries. This path is inferred from the slots and
the RANGE counts and was not traced in a waveform. They leave in the next stream once C passes
them, 52 us into it, and their bank's new entries wait behind them:

    [check] order: stream 5 tag 7 slot 14 after slot 7252
    [check] order: stream 5 tag 236 slot 158 after slot 7298
    [check] unexpected: slot 7204 channel 11 fine 60672 in epoch 2
    [run_top] FAIL: marker_errors = 4; order_errors = 4; tag check exited with status 1

The clears that end the other epochs came at S = 11,550 and 16,250, and the
same late writes were dropped as out of range (RANGE 15 here, 21 in
`top-clears-apart`). The specification requires that no tag of the old
time base appears in the new stream, so this is a fault of the RTL. A
write that reaches a bank between a global clear and its lane's restart
item would have to be dropped and counted as flushed.

## Not covered

- The stall estimate was compared only where it is zero. A scenario with
  stalls (G below 1,032 at the full lane rate) has not been run at the top
  level.
- No run here has a board reset, and none loses a tag that LATE or STALE
  counts. Those rules are tried only on the loopback (`model-unit`).
- Planted into copies of the run folders, TX_DROPS set to 0 in
  `top-losses-eth-tx` and FLUSHED_2 raised by 400 in `top-losses-core` each
  failed the check. The unit tests plant more faults on the loopback.
- The binner's drops at a restart item have no register, so the checker
  bounds them by the tags that the model's binner held, and the link's
  DROPS count items of every kind. The per-link accounting therefore has a
  slack of those two terms plus five tags per clear.
