# Seed 3 of the full run at 6331116

In the four-seed run of commit 6331116 ([pnr-6331116.md](pnr-6331116.md))
seeds 1, 2 and 4 met every clock after 43 to 51 minutes, and seed 3 was
stopped by hand after 53 minutes while it was still routing. Its last log
line was

    Info:     258000 |    50667     201969 |  347   653 |     31029|       8.65    1509.72|

The fifth column of router1's table counts the arcs still queued for
routing, not overused wires. Router1 never lets two nets share a wire: it
rips a net up and queues its arcs again, so the queue shrinks to zero when
routing is complete.

## What the log shows

Seed 3 placed as well as the others. Its static placement came out in the
middle of the four seeds and its annealed wire length was the second
shortest. Its router then followed seed 1 almost arc for arc, with the
same rip-up count, and seed 1 needed 302,687 iterations in all.

| seed | HPWL after legalising | wire length after annealing | router iterations | router time |
| --- | --- | --- | --- | --- |
| 1 | 474,106 | 391,766 | 302,687 | 1,351 s |
| 2 | 437,708 | 372,712 | 277,292 | 1,085 s |
| 3 | 433,409 | 364,869 | 258,000 when stopped | 1,510 s when stopped |
| 4 | 424,348 | 356,365 | 273,108 | 977 s |

| router iteration | seed 1 arcs left | seed 3 arcs left | seed 1 rip-ups | seed 3 rip-ups |
| --- | --- | --- | --- | --- |
| 50,000 | 175,551 | 177,257 | 11,320 | 11,359 |
| 150,000 | 102,300 | 104,539 | 28,631 | 28,862 |
| 250,000 | 32,623 | 35,909 | 48,525 | 48,812 |

What differed was the time per iteration. Seed 3 took 1,452 s for its
first 250,000 iterations, where seed 1 took 1,039 s under the same load.
Nothing in the log points to one net, one region or a clock routed as
general routing: every clock was promoted to a global network or an edge
clock, and the log reports no failed arc.

## Rerun of seeds 3 and 1

Seeds 3 and 1 were run again side by side on the same netlist
(`build/flow/tt_top.json` of 6331116), the same LPF and the same command.
nextpnr is deterministic here. Both runs repeated the recorded ones to the
arc, and seed 1 repeated its clock figures to the last digit. Seed 3 now
finished:

| | seed 1 | seed 3 |
| --- | --- | --- |
| total time | 51.4 min | 58.2 min |
| router iterations | 302,687 | 304,774 |
| router time | 1,524 s | 1,932 s |
| time per 1,000 iterations, median | 3.37 s | 4.94 s |
| time per 1,000 iterations, 90th percentile | 6.17 s | 13.34 s |
| routed wires per tile, 99th percentile | 189 | 186 |

| clock | target | seed 3 |
| --- | --- | --- |
| clk_core | 75 MHz | 82.14 MHz |
| clk_eth_tx | 125 MHz | 187.58 MHz |
| link 0 | 125 MHz | 170.85 MHz |
| link 1 | 125 MHz | 146.03 MHz |
| link 2 | 125 MHz | 177.12 MHz |
| link 3 | 125 MHz | 190.01 MHz |
| rgmii_rxc | 125 MHz | 183.05 MHz |

Seed 3 meets every clock. Its largest crossing delay is 3.08 ns against
the 8 ns bound. Its worst core path is the round size written from the
register bus into the calibration lane (12.18 ns), the same path as the
worst of seed 4.

## Cause

Seed 3 did not fail. It needed about 58 minutes where the others needed 43
to 51, and it was stopped about 5 minutes short of the end. Its router
routes as many arcs as seed 1's but searches longer for each, by a factor
of 1.5 at the median and 2.2 at the 90th percentile of the batches,
although the finished routing is no denser. Router1's search grows with
the length of an arc and with the detours around wires already taken, so
the placement of seed 3 poses harder arcs than its total wire length
suggests. The logs do not say which arcs those are.

Every seed of this netlist places the four lanes and their memories far
from their pins (see [pnr-floorplan.md](pnr-floorplan.md)): a lane's
calibration memories spread along a whole EBR row, and on seed 1 the link
FIFO of lane 2 sits at X 31 to 35 while its pins are at X 126. Such long
arcs give every worst path its routing share of 75 to 85 %, and removing
them shortened the routing of seeds 1 and 3 (below).

## Fix

The flow, not a person, now decides when a seed has run too long.
`make pnr` stops any seed after `PNR_MINUTES` (120 minutes), prints where
it stood (static placer step and overlap, annealing iteration, or router
iteration and arcs left), prints every seed's stage every ten minutes, and
fails unless every seed finishes, meets every clock and keeps its crossings
in bounds (5d58dc7). The next full run, at b090094, finished every seed
within the limit, the last after 69.7 minutes
([pnr-b090094.md](pnr-b090094.md)).

The memory floorplan of [pnr-floorplan.md](pnr-floorplan.md) keeps each
lane on the side of its pins and shortens the arcs. On the netlist of
6331116 it brought seed 3 from 1,932 s of routing and 58.2 minutes in all
to 1,513 s and 52.0 minutes, and with the core path changes to 1,033 s
and 33.3 minutes. Seed 4 with the floorplan needed 58.2 minutes, because
its router spent about 15 minutes on its last 33,000 arcs.

| seed 3 | router iterations | router time | total |
| --- | --- | --- | --- |
| 6331116, rerun | 304,774 | 1,932 s | 58.2 min |
| 6331116, floorplan | 275,099 | 1,513 s | 52.0 min |
| core path changes, floorplan | 265,632 | 1,033 s | 33.3 min |
