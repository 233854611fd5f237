# Bit-exact model

The model has two halves. The front-end model (`frontend.py`, `frames.py`) makes the sample words and frames that the four chips send. The lane model (`lane.py`, `packets.py`) follows the arithmetic of `doc/microarchitecture.rst` bit for bit, from the edge decoder to the records and packets of `doc/interface.rst`. The generator and the checker connect the two with the top-level testbench through the files described in the test files section of `doc/microarchitecture.rst`.

## Commands

| command | what it does |
| --- | --- |
| `python3 -m model.gen SCENARIO OUTDIR` | writes `scenario.json`, `link{k}.hits`, `link{k}.refs` and `chips.json` |
| `python3 -m model.check OUTDIR` | runs the lanes on `link{k}.sent`, compares every stream with `rx.tags` and every lost tag with `registers.json` |
| `python3 -m model.loopback OUTDIR` | stands in for the testbench and the RTL at frame level and writes the files that the checker reads; `--clear-us T` adds a counter clear at T |
| `python3 -m model.report` | DNL, INL and tag precision before and after calibration, and with and without the drift tracker under a sine drift and a ramp (`make model-report`) |
| `python3 -m unittest discover -s model/tests` | unit tests, registered as `model-unit` |

Run the commands from the top of the checkout. A 300 us scenario with four links at 20 M hits/s in total generates in about a second and checks in about a second.

## Front end

Each chip has eight channels. A channel is a 128-tap delay line sampled by the chip's 250 MHz clock. A hit launches a train of four edges (two pulses) into the line, and the word is latched at the clock edge at which the leading edge has travelled between `LATENCY_PS` and `LATENCY_PS` + 4 ns. The tap delays are drawn per channel and redrawn until every edge range and plateau fits the rules below, which are checked over the whole slot in 0.5 ps steps.

| quantity | value |
| --- | --- |
| mean tap delay | 62.5 ps, so the line spans 8 ns (two slots) |
| tap spread | 25 % RMS, clipped to 0.4 to 1.7 of the mean, then scaled so that the line spans 8 ns |
| ultra-wide taps | one tap in 32 on average, 2 to 3 times wider |
| edge offsets in the train | 0, 1.1, 2.2 and 3.3 ns |
| edge range | 4 ns, 59 to 71 taps depending on the channel |
| margins at both ends of the line | 350 ps, at least 3 taps after the draw |
| plateaus (pulses and the gap between them) | 1.1 ns, about 17.6 taps, at least 14 taps after the draw |
| bubbles | taps at edge - 2, edge - 1, edge and edge + 1 flip with chance 2 %, 10 %, 10 % and 2 % |
| edge jitter | 2 ps RMS per edge |
| `LATENCY_PS` | 3.65 ns |

A plateau of 14 taps leaves 10 clean taps once the two bubble zones beside it are taken away, so the decoder's 8-bit runs are always found. The input path delay of a chip drifts as a sine (amplitude and period in the scenario), plus a linear ramp from the counter clear that then holds its end value, as a temperature change would. Both shift the hits and the reference pulses. A reference pulse is launched from the chip's own clock so that, without drift, it lies mid-slot (phase 2^16).

Hits are Poisson per channel at the channel's share of the link rate, with peaks that replace the base rate for their span and a dead time per channel. Each link's hits are listed in the chip's send order, which is coarse order and, within one count, arrival order. The reference words are written in groups every `ref_group_us`, each with the drift of its first slot and fresh bubbles.

## Link frames

`frames.py` builds the 160-bit frame, its CRC-8 and the serial stream, in which data pair p of unit interval n carries stream bit 6n + p. The unit tests hunt an all-idle stream, whose counts advance by 13 or 14 per frame, at each of the 160 offsets and count the offsets at which 8 windows in a row pass the CRC.

| polynomial, initial value | offsets passing, counts near 1,000 | counts near 400,000 |
| --- | --- | --- |
| 0x1D, 0xFF | 1 (the true offset) | 1 |
| 0x07, 0x00 | 138 | 130 |
| 0x07, 0xFF | 2 (0 and 127) | 2 |

With a zero initial value a window shifted into the all-zero sample word is again a codeword, and the leading zeros of a small count add further offsets. 0x07 is (x + 1) times a primitive polynomial of degree 7, so x^127 + 1 is a multiple of it and offset 127 passes even with 0xFF. The tests also corrupt 8,192 idle frames with three flipped bits each. About one in 256 still passes the CRC, and most of those keep a valid count, so the receiver takes them as hit frames (their words do not decode as good). A few carry a count that jumps forward by thousands of slots, which the non-decreasing count check cannot catch.

## Scenario file

Every key except `links` has a default. The calibration and drift defaults are the reset values of their registers, so a testbench that writes no register runs with them. `model/scenario.py` refuses a key that no table below names, at the top level and in every entry, and a value of the wrong type or outside its range, so a misspelt key stops `model.gen` instead of being ignored.

| key | default | meaning |
| --- | --- | --- |
| `seed` | 1 | seed of every random draw |
| `duration_us` | 100 | hits are made up to this time after the counter clear |
| `hits_from_us` | 2 | first hit time after the clear |
| `links` | | four entries of `rate_mhz` (hits/s over the eight channels, in millions), `peaks`, a list of `start_us`, `length_us` (at most 20) and `rate_mhz` (at most 18.75), and optionally `channel_weights`, eight relative shares of the rate (equal by default), `send_delay_us` (0 to 100, default 0), a standing delay of everything the chip sends, copied into its `chips.json` entry, and `bursts`, below |
| `dead_time_ns` | 20 | dead time per channel, at least 8 |
| `jitter_ps` | 2 | edge jitter |
| `ref_group_us` | 1 | spacing of the reference word groups |
| `calibration.k`, `calibration.G` | 16, 1040 | round length N = 2^k and guard hits G |
| `drift.enable`, `drift.g`, `drift.expected_phase` | false, 4, 0 | drift tracker settings (65536 puts the ideal reference on target) |
| `drift.interval_us` | 64 | reference interval per chip, at least 64 |
| `drift.path_ps`, `drift.path_period_us` | 0, 200 | amplitude and period of the path delay drift |
| `drift.ramp_ps`, `drift.ramp_us` | 0, `duration_us` | change of the path delay over the ramp, and the ramp's length from the clear |
| `chips` | drawn | optional list of four pin timings, as in `chips.json`: `phase_offset_ps` (0 to 4000) and `skew_ps` (six values below 1000 in size), and optionally `link` (its place in the list), `wander_ps`, `wander_period_us`, `start_count`, `send_delay_us` and `trigger_delay_ps` (0 to 19,999, the trigger pair's delay to the chip) |
| `faults` | none | list of fault windows, below |
| `registers` | none | register names (or addresses as strings such as `"0x4060"`) and the values that the host writes during setup; `binner.DEAD_TIME_n` sets the dead time of channel n (8 * lane + channel) for the lanes of the model, the loopback and the checker |
| `host` | none | timed host actions, each with `at_us` and some of `write`, `read`, `sweep`, `restore`, `arp`, `frame`, `reset`, `board_reset_us` and `dropped` (`command` or `reply`), read by `model/host.py`, which also checks the reset and frame names |
| `holds` | none | list of eth_tx holds by the testbench, each with `domain` (`eth_tx`), `start_us` and `length_us` |
| `first_cycle` | none | list of `action` (an index into `host`) and `domain` (`core`, `eth_tx` or `eth_rx`): that action must start on the first RXC edge after the domain's reset ends |

A burst of a link has `channel`, `start_us`, `count`, `spacing_ns` and optionally `repeat_us`. It adds `count` hits to the channel, `spacing_ns` apart from `start_us`, and starts again every `repeat_us` until the end of the run. The spacing must be whole slots and at least the dead time, so every hit of a burst meets the sampler clock at the same phase, apart from jitter and path drift, and its edges fall into the same histogram bins but for bubbles. A burst faster than the link queues in the chip, so its hits reach the lane back to back. It lasts at most 20 us, and the channel's Poisson hits within a dead time of a burst hit are left out.

A fault window has `link`, `kind` (`crc_burst`, `clock_stop`, `sampler_stop`, `silent` or `garbage`, which the testbench interprets), `start_us` and `length_us` after the counter clear, and these keys.

| key | default | meaning |
| --- | --- | --- |
| `lossy` | false | the link may go down, so frames from the start of the window to the end of the recovery may or may not be taken |
| `recovery_us` | 100 | time after the window in which the receiver may still be hunting |
| `suppress_hits` | true | leave out the link's hits from `margin_us` before the window to the end of the recovery |
| `margin_us` | 25 | see above |

`chips.json` holds `chips`, a list of four entries with `link`, `phase_offset_ps` (0 to 4000), `wander_ps`, `wander_period_us` and `skew_ps` (six values, one per data pair), and `faults`, the scenario's fault list with its defaults filled in.

## How the checker reads the logs

The checker starts each link at its restart frame and extends every 20-bit count against a slot counter derived from the frame's time. It drops frames flagged `X` and runs the lane on the rest, in send order. The expected tags are compared with the received ones as a multiset per stream, and the stream must be in slot order.

### Clears and epochs

Restart frames of two or more links within 60 ns of each other mark a global clear, and so does the first restart frame after a counter-clear or core-reset write in `host.sent` and the first restart frame of every log. Each global clear opens an epoch with S = 0 and its own stream. Any other restart frame is a link clear, which sets the link's offset to S at its time, rounded to 10 slots. The checker splits `rx.tags` into streams by replaying the marker rule over the word counts of `rx.packets`, and gives each stream to the epoch whose tags it fits, in order.

### Spans that may lose tags

Each event below opens a span on a link. The receiver takes a prefix of the span's frames and loses the rest, so every tag of the span is optional, and frames sent after the span's last possible cut are lost for certain.

| event | span | last possible cut |
| --- | --- | --- |
| global clear | 1 us before the clear edge to the link's restart frame | the clear edge |
| clear that a chip missed | 1 us before the clear edge to the link's next link clear | the clear edge |
| core reset (`host.sent`, or a board reset in `rx.summary.json`) | 1 us before the command to the restart frame that ends each lane's wait | the global clear that the reset issues |
| link reset, or a link disabled through its CONTROL | 2 us before the command to the restart frame that ends the lane's wait | the clear of that restart frame |
| lossy fault window | 2 us before the window to the relock clear, or the window and its recovery time when no relock follows | the relock clear |
| link not locked at the traffic clear (`sim.log`) | the traffic clear to the first relock clear | the traffic clear |
| reference request read across a wandering sampler edge (a `trigger_wander` window in `rx.summary.json`) that a relock clear follows before the next such request | the request to that relock clear | the relock clear |

The scenario's `holds` (eth_tx held in reset by the testbench, see `tests/top/README.rst`) widen the eth_tx zone below by the length of the hold.

The restart frame that ends a lane's wait follows the lane's count of the specification (Counter clears). The checker counts every clear of the chip and takes one off for each restart frame that is due at the pins (its clear edge, plus the send delay, plus 0.3 us) while the lock LED is high. It clears the count 42 us after the latest clear and sets it to its largest value at a core reset, and a frame met with a count of 0 or 1 ends the wait. A counter clear request whose global clear comes more than 45 us after it fails the check, because a relocked lane holds a global clear for at most the 42 us restart limit.

A relock clear without one of these events fails the check. Whether a fault window takes the link down follows the take-down causes of the specification (Hunting and lock, Clock check). A stop of the link clock misses at least 3 link cycles when it lasts 24 ns, and the clock check always catches that. A link goes down on 4 bad frames, which a CRC burst makes of the frames that start in it and a noise window of those that overlap it (frame period 53.3 ns).

| fault kind | must go down | may go down | cannot go down |
| --- | --- | --- | --- |
| `clock_stop`, `sampler_stop`, `silent` | 24 ns or longer | shorter | |
| `crc_burst` | 4 frame periods (213.3 ns) or longer | longer than 3 frame periods | 3 frame periods or shorter |
| `garbage` | 5 frame periods (266.7 ns) or longer, so 4 whole frames lie in it | longer than 2 frame periods | 2 frame periods or shorter |

A window that must take the link down fails the check when no relock clear follows it, and when the scenario does not mark it `lossy`, unless it starts at power-up (`start_us` 0). A relock clear after a window that cannot take the link down has no cause and fails too.

At the end of every epoch the tags of the last 25,000 slots (100 us) are optional too, because a clear or core reset empties the queue. The tags of that tail that did arrive must be a slot-order prefix of the tail, so a missing tag below the highest one that arrived is a gap, and no tag above S - 5,750 at the clear may arrive. A tag that the binner still held at a restart frame is optional when its frame came within 2 us of the event. Around an eth_tx reset the tags from 31,000 slots before to 2,500 slots after S are optional, and those that are lost must be one run in slot order. After a hold no tag may arrive inside that run either, because the packer drops every tag more than 25,000 slots behind S, also those that had passed the banks when the drain stopped. Only a tag within 10 slots below the top of the run may arrive, because the packer ages its entries against S of the cycle before.

### Histories of a channel

A photon or reference in a span may or may not have been taken, and that changes the channel's histogram, drift and dead-time state. The checker follows every history of each channel, up to 32, keeping those whose cut lies nearest to the likeliest cut (300 ns before a clear edge, 250 ns after a failure, 3 us after a reset command). At each later photon whose tag differs between histories it keeps the histories whose tag arrived, or, when none arrived, those that suppress the photon. The rebuild count, swap count and stall estimate come from the history that remains first. When more than 32 histories are possible the checker says so, and a later mismatch may come from a history it dropped.

### Dead times

The checker applies the dead-time rule of the specification at full width, in the order of `link{k}.sent`, with t - L taken modulo 2^52 and the state aged by the multiples of 2^13 slots that the link's counts pass (the tokens that `link{k}.sent` does not list add up to the same age). Each channel starts with the dead time of the scenario's `registers` and follows every write of `host.sent` to a binner register. A write sent before the traffic clear applies to every photon. A later write applies from its command, and a photon of the channel sent within 100 us of a write that changes its dead time fails the check, because the logs do not show which value it met. Every restart frame clears the state of the link's channels, and a core reset sets every dead time to 0 from the global clear that it issues. A suppressed photon has no tag, and `binner.SUPPRESSED_n` must lie within the model's count over the remaining histories, counted from the last core reset and from the last write to the counter (a photon within 100 us of that write may or may not count).

### Loss accounting

After the comparison, every optional tag that did not arrive and every photon lost for certain is a lost tag of its link. A lost tag of a core reset is not counted, because the reset clears the counters. A tag lost after the lane (at the end of an epoch, in the binner at a restart, or around an eth_tx reset or hold) is always counted by the queue or the packer. Any other lost tag whose frame came while the link's lock LED was low (from `sim.log`, 1 us margin) is lost while hunting, which the specification does not count. Every other lost tag must be counted, and every count must have a lost tag.

The queue block counts tags of link k, each in exactly one counter, and the packer counts tags of every link. The link block counts items of every kind and FIFO beats, so it can only stand for the counted losses ahead of the lane (spans and corrupted frames), and no more of them than there are.

| rule | counters (`registers.json`) |
| --- | --- |
| the queue's counts of link k are at most its lost tags | `queue.LATE_k`, `FULL_k`, `STALE_k`, `RANGE_k`, `FLUSHED_k`, `BINNER_FULL_k`, `RESTART_DROPS_k` |
| the counted lost tags of link k are at most its queue counts, the link block's count up to the link's counted losses ahead of the lane, the packer's drops and 5 per clear | `link.DROPS_k`, `FIFO_DROPS_k`, `COARSE_ERRORS_k`, `CRC_ERRORS_k`, a third of `link.FLUSHED_k`, and the packer's drops below |
| the queue's and the packer's counts together are at most the lost tags of all links | |
| tags lost around eth_tx resets and holds: the counted ones are at most, and all of them at least, what the queue and packer count as stale or lost in packets | the sum of `queue.STALE_k`, `packer.STALE`, and `packer.RECORDS` less the tags received since the last core reset |
| tags written into packets that never arrived | `packer.RECORDS` less the tags received, only with an eth_tx reset or hold |
| packet numbers skipped in the streams | `packer.TX_DROPS`, exactly, when no core reset came |
| no cause, no count | `FULL_k`, `BINNER_FULL_k` and `FIFO_DROPS_k` are 0, `STALE_k` and `packer.STALE` need an eth_tx reset or hold, `LATE_k` a span on link k, `FLUSHED_k` a clear or reset, `RANGE_k` is at most the link's corrupted frames (flagged `X` or in a `garbage` window), `RESTART_DROPS_k` at most 52 per restart frame of the link after the traffic clear and the last core reset, `CRC_ERRORS_k` and `COARSE_ERRORS_k` a fault |
| relocks | `link.DOWNS_k` at least the link's relock clears, and on a link without a fault or trigger window at most its lock losses before the traffic clear plus the link resets that the host asked for, counted from the last core reset |
| calibration | `calibration.REBUILDS_k`, `SWAPS_k` and `DECODE_ERRORS_k` within the model's range over the remaining histories; `STALL_CYCLES_k` 0 when every swap comes 100 cycles or more after its rebuild ends, else within 16 cycles per swap of the estimate |

At most 16 tags of a lane wait for W in its binner (two slots of 8), and one more arrives before the first release, so no FIFO of 17 fills while the bank takes a write every cycle. A restart item can also meet due tags that are still draining, so it drops at most what the three FIFOs and the write register hold, 52 tags. A slot more than 10,000 ahead of S can only come from a corrupted frame that passed the CRC, since the writes between a global clear and the lane's restart item are counted as flushed.

The stall estimate runs one rebuild engine per lane at 519 cycles per rebuild, in request order, from the send times of hit N and hit N + G + 1. A hit sent while the lane waits counts from the end of the wait, because the lane catches up with its link afterwards. The checker also matches `link{k}.hits` with the sent frames: a hit never sent must lie within 25 us (plus the link's send delay) before one of its chip's clears or inside a sampler stop, and the chip's `dropped_at_clear` in `rx.summary.json` must cover the rest.

`registers.json` may be missing only when no tag was lost, no clear came after the first and `host.sent` is absent. A missing counter name fails the check.

A frame that the testbench corrupts must fail the CRC for the comparison to hold, because a chance pass, about one frame in 256, is taken by the receiver while the model drops it. `rx.tags` may hold slots up to 2^49 - 1, since a stream that starts in slot 2^48 - 1 decodes past 2^48, and the checker reduces every slot modulo 2^48.

### Loopback

`model.loopback` writes every file that the checker reads, so the checker's rules can be tried without the testbench. Its `run` function takes a list of events (`counter_clear`, `core_reset`, `link_reset` with `link`, `eth_tx_reset`, each with `at_us` after the traffic clear). The chips drop what they hold at each clear, the receiver stops taking frames 150 to 450 ns before a clear edge, a link stays down from a reset or lossy fault to a relock 15 to 30 us later, or to the restart limit after the last global clear that it missed while down, the binner drops its held tags at each restart and counts them in `RESTART_DROPS_k`, a tag whose slot is above S - 5,750 at a clear is flushed, and an eth_tx reset drops the packet it meets. It writes the counters that these losses move into `registers.json`, the commands into `host.sent` and the lock LEDs into `sim.log`. `test_losses.py` runs it with several clears at random points, a core reset, a link reset with an eth_tx reset and a 20 us send delay, and shows that each of these fails: a gap, an old tag in a new stream, a wrong flush count, a missing counter, `BINNER_FULL`, `RANGE`, `RESTART_DROPS` or `packer.STALE` raised without a cause, and lost packet records that `packer.RECORDS` does not count. `test_restart_count.py` tries the checker's count of restart frames and the upper bound on DOWNS, and shows a planted DOWNS one too high, an early relock clear after a core reset and a held clear 50 us late each failing. `test_check.py` runs sampler stops and CRC bursts on either side of the take-down limits, and `test_scenario.py` loads every scenario in `tests/cases` and refuses planted typos. The loopback also applies the scenario's dead times and writes `binner.SUPPRESSED_n`. `test_dead_time.py` tests the rule at the boundary, one unit inside it, for a reordered tag, with D = 0 and across restarts and core resets, runs the loopback with three dead times and shows that a suppressed count one off, raised without a dead time or missing fails, and so do a dead time changed during traffic and a count cleared by a write after it. It also compares the binner's reduced state (16 slot bits of L, an age from bits 16:13 of the counts that stops at 2) with the full-width rule on random streams with steps of up to 16,000 slots and on streams across the wrap of S, and shows that one tick per change of bit 13, a 2-bit age that wraps and t - L as a plain integer each go wrong. It checks the whole-word clamp of a DEAD_TIME write and the reordered example of the specification, in which lane order keeps a different tag than time order.

## Readings of the microarchitecture

The model takes these readings where the document leaves a choice.
- k and G are latched with hit 1 of each round, which is the swap for every round but the first.
- A restart item drops every tag that the binner holds and sets W to its own count.
- A photon that passes the dead-time rule becomes the channel's last accepted tag, even if its FIFO is full. The model's FIFOs have no limit.
- A reference item whose word is not good updates no drift and is counted apart from photon decode errors.
- When two binner FIFOs hold the same head slot, the one with the smaller offset o = coarse - slot goes first.
- The packer closes a packet when the next tag and the marker it needs would not fit in 368 words, so a packet never ends in a marker.
