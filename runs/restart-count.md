# Restart count of a lagging chip

A lane waits after every clear of its chip until the restart frame that
answers it, and a restart frame does not say which clear it answers. The
reader of 9028cec counted in 2 bits only the clears that found the lane
locked. Three kinds of clear made it end the wait at an earlier clear's
frame, so items of the old time base left in the new stream with slots
microseconds early, and the real frame then took the link down as a stray:
four or more clears outstanding (the count stopped at 3), a clear that
found the link down, hunting or relocking, and a clear shortly before a
core reset (a core reset cleared the count).

## Fix

The reader counts every clear of its chip in 9 bits, held at 511, above the
263 clears that fit in the 42 us restart limit, and a core reset sets the
count to 511 (7c18092). A lost frame leaves the count too high, so the
link goes down at the limit only while the count is exact, and a locked
lane whose count is not exact holds global clears until the limit, so that
its relock link clear goes out. The restart count model then found a
take-down with nothing lost after a frame read while the link was not
locked, and `link-restart-count` a frame read in the last cycle of the
limit that was both taken and counted as missing. The limit now takes the
link down only while the exact count, after that cycle's read, still
expects a frame (d0a6646). The specification's Counter clears section
states the rule.

## Scenarios before and after

Link 1 at 4 M hits/s, the other links at 2 M hits/s. Every run used the
scenario files and checker of 4ff9e00, except where a line names the
checker of 9028cec. The RTL column d0a6646 is that of 4ff9e00.

| scenario | 9028cec | d0a6646 |
| --- | --- | --- |
| `top-clear-lag-four`: four clears 3 us apart, 18 us lag | FAIL, 12 tags of the third clear's time base in the fourth clear's stream, link 1 down once (`DOWNS_1 = 1, but only 0`) | PASS, 1,042 tags, 0 mismatches, DOWNS_1 0 |
| `top-clear-lag-packet`: four clears in one packet, 2 us lag | FAIL, link 1 down once, no old tag in this run | PASS, 969 tags, DOWNS_1 0 |
| `top-clear-lag-relock`: link reset and clear in one packet, second clear 13.4 us later after the relock, 20 us lag | FAIL, 55 old tags (checker of 9028cec), `DOWNS_1 = 2, but only 1` | PASS, 1,454 tags, DOWNS_1 1; the wait ends at the first clear's frame and the second clear is held 6.96 us |
| `top-clear-lag-core`: clear, core reset 2 us later, 20 us lag | FAIL, 10 old tags (checker of 9028cec), link 1 down once | PASS, 1,272 tags, DOWNS_1 0; the wait ends at the relock link clear 42.4 us after the reset's global clear |
| `top-clear-lag-hunt`: as relock with no lag, then clears every 20 us | PASS with the new checker; the checker of 9028cec had no rule for a lane that joins at a global clear's frame | PASS, 589 tags, DOWNS_1 1; link 1 joins at its relock link clear 44 us after its reset, the held clear goes out 27.8 us late, 11 global clears for 10 requests and the traffic clear |

Before the checker's new upper bound on DOWNS, the extra take-downs of the
relock and core cases passed every check, because the reset was planned
and DOWNS had only a lower bound.

## Unit test and model

`link-restart-count` drives the reader alone through 28 cases against its
own reference of the rule. All 28 fail on the reader of 9028cec
(`make link-restart-count-old`), and a copy with the count held at 3 fails
the four-clear case. `link-restart-count-limit` failed on 7c18092. The
restart count model (`make murphi`) passes with 1,860 states and every copy
with one of its six rules off fails ([murphi.md](murphi.md)). Planted
faults M24 to M26 on the new lines are each caught by `link-restart-count`,
and two of them by `link-smoke` too.

## Units alone

`make link-ooc` at 7c18092 (the count before the limit fix): clk_core
137.9, 137.9, 141.8 and 141.8 MHz and link clock 181.8, 193.7, 184.7 and
183.5 MHz on seeds 1 to 4 against 100 and 166 MHz, which is a third above
75 and 125 MHz.

## Place and route at 7c18092

`make pnr` from a clean clone of 7c18092 finished in 14.2 minutes with
every clock and hold met on all four seeds. The limit fix of d0a6646 adds
one term to the take-down.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 75 MHz | 93.9 | 87.1 | 83.0 | 90.3 |
| release 1.1 | | 89.2 | 94.5 | 84.5 | 97.0 |

On seed 4 the worst clk_core path ran from a beat register of lane 3's
reader, which also feeds the count, into the synchronous reset of 128
`out_word` flops, with 1.50 ns of logic and 9.22 ns of routing (2.26 ns
slack). The other seeds' worst paths lie in the queue and a decoder, as in
release 1.1.

## Release run at 4ff9e00

`make release` from a clean clone of 4ff9e00 passed every step: the five
scenarios above and `link-restart-count` in CI, every scenario of
`top-all`, and place and route with clk_core at 87.8, 89.0, 89.5 and 96.3
MHz and hold met on all four seeds ([release-1.2.md](release-1.2.md),
[pnr-4ff9e00.md](pnr-4ff9e00.md)).
