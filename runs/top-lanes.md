# Calibration swaps, stalls and drift tracking at the top level

The three scenarios of `mk/top_lanes.mk` were run on `tt_top` from a clean
export of commit cf96efa, side by side, with `make top-cal-swap
top-cal-stall top-drift`. Each target runs the scenario through
`tests/top/run_top.py`, which writes k, G and the drift settings through
the host's command packets before the traffic clear and checks every tag
against the model, then `tests/top/rates.py` (latency, reference frames,
drop counters) and `tests/top/lanes.py`. The last one counts each
channel's rounds from `link{k}.sent`, compares them with REBUILDS, SWAPS
and STALL_CYCLES and with the checker, looks for back-to-back photons of
one channel with an edge in the same histogram bin, and balances the hits
of `link{k}.hits` against the tags received and the counted losses.
top-cal-swap and top-drift passed. top-cal-stall failed on the stall
estimate of the checker, which was then fixed, and passed from a clean
export of b18e95c. That commit also changes the link reader and the
testbench, and every register of the calibration blocks read the same.

| run | scenario | simulated | tags, all matching the model | result |
| --- | --- | --- | --- | --- |
| top-cal-swap | k = 8, G = 1,040, 20.5 M hits/s, link 0 channel 3 fed only by bursts, link 2 channel 6 with bursts on top of its Poisson hits, 100 ps path drift, tracker on at 256 us | 7,159.8 us in 285 s | 141,468 | passes |
| top-cal-stall | as top-cal-swap with G = 8 and longer bursts, for 1.5 ms | 1,659.8 us in 83 s | 30,059 | fails at cf96efa (stall estimate), passes at b18e95c |
| top-drift | k = 8, G = 64, 20 M hits/s, tracker on with g = 3 and references every 64 us, a 300 ps path-delay ramp over the 2 ms run | 2,159.8 us in 106 s | 39,153 | passes |

## Swaps with hits flowing

Every one of the 32 channels completed three rounds in top-cal-swap
(channel 6 of link 2, which also receives the bursts, completed five). The
registers agree with the rounds counted from the frames and with the
model on every lane.

| lane | REBUILDS | SWAPS | STALL_CYCLES | model | hits made | tags received | counted losses |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 32 | 24 | 0 | 32, 24, 0 | 34,363 | 34,363 | 0 |
| 1 | 32 | 24 | 0 | 32, 24, 0 | 34,595 | 34,595 | 0 |
| 2 | 34 | 26 | 0 | 34, 26, 0 | 37,890 | 37,890 | 0 |
| 3 | 32 | 24 | 0 | 32, 24, 0 | 34,620 | 34,620 | 0 |

Every hit came out as a tag, so no swap dropped one. The drop counters of
the links and the queue read 0, no hit was left unsent, and the largest
latency was 51.53 us from the frame. link.DROPS read 70, 73, 73 and 73,
the same in all three runs. Those items are not hits, because the balance
is exact, and they were 1 or 2 per link at 05131f7, before the link
changes of 7078f43. Their cause was not looked into.

A burst is 20 hits of one channel 20 ns apart at one sampler phase, so
the chip queues them and the lane takes them back to back. Channel 3 of
link 0 receives nothing else, and its round of 1,296 hits is not a
multiple of 20, so its requests and swaps fall inside bursts.

    [lanes] lane 0: 3791 back-to-back photon pairs with an edge in the same bin, 93 of them counted while another channel rebuilt, 4 rebuild requests and 2 swaps amid them
    [lanes] lane 2: 2934 back-to-back photon pairs with an edge in the same bin, 19 of them counted while another channel rebuilt, 3 rebuild requests and 3 swaps amid them

A request counts here when the hit before it went into the same bin, and
a swap when the hits on both sides did. The rebuild windows are estimated
from the send times of the requests at 519 cycles each, so the count of
93 is approximate.

## Stalls at G = 8

With G = 8 a swap comes 9 hits after its request, so a burst channel waits
for most of its rebuild and a Poisson channel waits when its request is
queued behind others. At cf96efa every tag matched, but the checker failed
on two lanes:

    [check] problem: lane 1: STALL_CYCLES_1 = 1600, the model estimates 1131
    [check] problem: lane 2: STALL_CYCLES_2 = 2126, the model estimates 1616

The estimate added every stall to the time of every later hit, as if the
lane never caught up with its link. The hits queued during a stall are
taken within a few microseconds once it ends, so a request sent during a
stall starts its rebuild about one stall earlier than the estimate had it,
and its own swap waits longer. The estimate now takes a hit sent during a
stall at the end of the stall (commit 3fc4366, with a unit test that the
old rule fails at 538 cycles against 757). A one-off calculation that also
spaces the queued items 4 cycles apart gave 1,537, 1,587, 2,093 and 555,
within 13 to 33 cycles of the registers.

| lane | STALL_CYCLES | estimate before | estimate after | allowed difference (16 per swap) |
| --- | --- | --- | --- | --- |
| 0 | 1,568 | 1,436 | 1,537 | 384 |
| 1 | 1,600 | 1,131 | 1,627 | 384 |
| 2 | 2,126 | 1,616 | 2,289 | 432 |
| 3 | 583 | 445 | 555 | 384 |

REBUILDS and SWAPS (24, 24, 27 and 24 on both counters) matched the model,
and every channel completed three rounds. No hit was lost to the stalls,
which last up to 519 cycles, and the largest latency was 51.51 us.

## Drift tracking

top-drift moves every chip's path delay by 300 ps (4.8 mean taps) over the
run, with the settings of the ramp run in
[model-calibration.md](model-calibration.md): g = 3, references every
64 us, expected phase 65,536. Every tag matched with the tracker on,
across 24 to 26 table swaps per lane. The reference share is the
reference frames of a link times 53.3 ns over the 2,115.8 us from the
traffic clear to the end of the run. A pulse blanks each of the link's
eight channels for one frame, so the share of the link is also each
channel's share.

| link | reference frames | PULSES | share | limit |
| --- | --- | --- | --- | --- |
| 0 | 264 | 32 | 0.665 % | under 1 % |
| 1 | 256 | 32 | 0.645 % | under 1 % |
| 2 | 256 | 32 | 0.645 % | under 1 % |
| 3 | 256 | 32 | 0.645 % | under 1 % |

Every pulse sent exactly 8 frames. The 33rd pulse of link 0 came after the
final register read. No trigger was withheld. The 0.67 % of the
specification is the share at the 64 us floor.

The top level cannot measure precision, because the tags carry no true
hit time. The model gives it on the same ramp. `make model-report` at
cf96efa reproduces the recorded figures, and the same command with the
calibration and rate of top-drift shows that its k = 8 tables limit the
precision far more than the drift does.

| model run | ramp | no drift | tracker off | tracker on |
| --- | --- | --- | --- | --- |
| `make model-report` (k = 14, G = 64, 2 M hits/s per channel) | 300 ps over 50.3 ms | 22.2 ps RMS | 61.0 ps RMS | 25.2 ps RMS |
| `python3 -m model.report --k 8 --guard 64 --rounds 2 --rate-mhz 0.625` | 300 ps over 2.0 ms | 118.7 ps RMS | 117.5 ps RMS | 104.1 ps RMS |

## Checks shown failing

`lanes.py` failed on each of these changes to a copy of the top-cal-stall
folder: SWAPS_1 one higher, STALL_CYCLES_0 set to 0 with lane 0 required
to stall, one tag of link 2 removed from `rx.tags`, LATE_3 set to 2, the
checker's calibration line of lane 3 removed, `registers.json` removed,
four rounds required, and bursts required on lane 1, which has none. The
stall comparison of the checker failed on the real run above.

## Not run or unchecked

* No stall was seen at G = 1,040, but no run put all eight channels of a
  lane into one request burst at the full lane rate, which is the case
  that sizes G. `calibration-smoke` covers it.
* The RTL's rebuild timing is not observed directly. The stall figures
  are compared only with an estimate from the send times, within 16
  cycles per swap.
* A histogram or table read-back during a rebuild, and a write of ROUND_K
  or GUARD_G in mid-round, were not run at the top level, because the
  model takes its settings from the scenario.
