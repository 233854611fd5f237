# Timeslot binner, out-of-context timing

The drift stage and timeslot binner (`tt_binner` with three
`tt_binner_fifo` instances) was synthesized alone and placed and routed out
of context at 100 MHz, one third above the 75 MHz core clock, on seeds 1 to 4
side by side:

```
make ooc-binner
yosys: read_verilog rtl/lane/tt_binner.v rtl/lane/tt_binner_fifo.v
       synth_ecp5 -nowidelut -top tt_binner
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --placer static --freq 100 --seed N
```

## Result

| seed | Fmax (MHz) | at 100 MHz |
| --- | --- | --- |
| 1 | 116.02 | pass |
| 2 | 106.03 | pass |
| 3 | 114.19 | pass |
| 4 | 107.89 | pass |

| resource | used | plan |
| --- | --- | --- |
| LUT4 after synthesis | 685 | |
| CCU2C (2 LUTs each) | 313 | |
| TRELLIS_DPR16X4 | 51 | |
| TRELLIS_COMB after packing | 1,723 | about 600 LUTs |
| TRELLIS_FF | 941 | |

The binner is about 2.9 times the plan's estimate. Most of the difference is
the 48-bit slot that every held tag carries. The three 17-entry FIFOs store
68 bits per tag in 51 distributed RAM blocks, and the release logic compares
48-bit slots six times on carry chains (144 CCU2C). Storing only slot[15:0]
and extending it against W would remove 24 RAM blocks and two thirds of the
comparator chains. It would be exact only while no tag stays in the binner
for 2^15 slots (131 us), which the bank port does not guarantee, so the full
width was kept.

The worst path (seed 2, 9.43 ns, 3.70 ns logic and 5.73 ns routing) is the
release loop. It runs from a FIFO head register through a 48-bit slot
comparison (2.2 ns on the carry chain), the pick of the smallest due head and
the pop, into the clock enable of that FIFO's entry count. Every release
closes this loop in one cycle, so the binner can write one tag per cycle.

## Attempts

The first version tested each head against B with a magnitude comparison,
loaded the bank write register only on a release and updated the FIFO count
with an adder. A later edit replaced the three due comparisons with equality
tests against W and W - 1 to save carry chains. That version failed on every
seed (97.04 to 97.81 MHz), because the 48-bit equality trees put three more
LUT levels between the head registers and the pick, while the magnitude
comparisons had run in parallel with the pairwise ones. The magnitude tests
were restored. The write register now loads whenever it is free, so the pick
only drives its data multiplexer and no longer its clock enable, and the FIFO
count selects between precomputed neighbours instead of adding the late pop.

| version | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | critical path end |
| --- | --- | --- | --- | --- | --- | --- |
| magnitude due tests, first version | 107.23 | 101.16 | 106.35 | 111.94 | 1,691 | `bank_mark` |
| equality due tests | 97.71 | 97.81 | 97.56 | 97.04 | 1,849 | bank write clock enable |
| magnitude due tests, free-load write register, precomputed count | 116.02 | 106.03 | 114.19 | 107.89 | 1,723 | FIFO count clock enable |

The first row was rebuilt from the final source with the three changes
undone. The first run of that version, before the equality edit, gave 110.34
to 112.59 MHz, so the rows differ by about as much as the seeds do. The final
version gains about 5 MHz on the worst seed, and its margin over 100 MHz is
6 %. A wider margin needs a shorter release loop. For example, compares could
be started from the second entry of each FIFO one cycle ahead.

## Not checked

The figures are out of context, so the routes from the calibration unit and
to the calendar queue are not included. The nextpnr logs of these runs contain no
hold-time analysis, so hold is unchecked.

## After the old time base flag (6776991)

The flag that drops writes between a global clear and the lane's restart
item (9e559e0) was timed alone from a clean clone of 6776991 with `make
ooc-binner` on four seeds: 109.5 to 112.6 MHz against the 100 MHz target
(106.0 to 116.0 before).

## With dead-time suppression

The binner with the dead-time rule and its register block (all in
`tt_binner.v`, so the file list of `make ooc-binner` is unchanged) was
timed with `make ooc-binner` on seeds 1 to 4. The binner of 7361fa8, the
release 1.0 binner, was run the same way with the same tools for the
figures before. Sizes are TRELLIS_COMB after packing, as `make unit-size`
counts them.

| version | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB | critical path end |
| --- | --- | --- | --- | --- | --- | --- |
| release 1.0 binner (7361fa8) | 112.60 | 109.84 | 109.47 | 111.64 | 1,676 | release loop |
| rule as t - L, then a compare with D | 98.50 | 106.21 | 104.59 | 98.76 | 1,768 | sync reset of an age flag |
| t - D formed in the drift stage | 85.80 | 110.10 | 101.57 | 104.77 | 1,774 | write enable of L |
| age step and channel decode a stage ahead | 109.63 | 105.26 | 107.05 | 108.13 | 1,775 | release loop |
| final, access in a free cycle | 105.21 | 104.29 | 105.08 | 106.42 | 1,779 | t - D register |

The rule alone needs about 315 LUT cells, so three parts of the release
1.0 binner were made smaller first, without changing what they do. The
eight drifts moved from registers into distributed RAM. A channel whose
drift was cleared reads one of 8 entries that hold 0 from configuration,
so the 18-bit 8:1 read select is gone. The slot and fine time now come
from one 65-bit subtraction of the whole tag time, which removes the
48-bit 3:1 select of the candidate slots and the coarse - 1 chain, and
the drift clamp is taken from the top bits of the sum instead of two
compare chains. Together these take the binner from 1,676 to 1,459 LUT
cells without the rule, and that version passes the release 1.0
`binner-smoke`, which compares the stream with its model with drift
tracking on. The clamp was also checked against the old expression on
every 20-bit sum. The rule, its state and the register block then add
320 LUT cells.

The first version of the rule subtracted L in the rule stage and then
compared the difference with D, two carry chains in series behind the
read of L, and it failed on seeds 1 and 4 (10.15 ns on seed 1, 6.47 ns of
it routing). Forming t - D in the drift stage leaves one chain in the rule
stage, but seed 1 then failed on the age step: from the previous item's
count bits through the armed select and the decision into the write
enable of L, 11 LUT levels and 8.58 ns of routing. The age step, the
photon's channel decode and D != 0 are now registered in the drift stage,
so the decision is one LUT behind the sign of t - D - L. The last change,
the access in a free cycle, moved the worst path on every seed into the
drift stage:

```
seed 2, 9.59 ns (3.62 ns logic, 5.97 ns routing)
drift_written_TRELLIS_FF_Q_7.Q -> 3 LUT4 (zero entry select) -> drift DPRAM read
  -> time_a CCU2C chain, bits 0 to 32 -> t - D CCU2C chain -> dead_end_b_TRELLIS_FF_Q_18.DI
```

The release loop itself is unchanged. The worst seed keeps 4.3 % over
100 MHz, against 9.5 % before.

| resource | before | after |
| --- | --- | --- |
| LUT4 after synthesis | 710 | 649 |
| CCU2C | 281 | 297 |
| TRELLIS_DPR16X4 | 51 | 73 |
| TRELLIS_FF | 894 | 921 |
| TRELLIS_COMB after packing | 1,676 | 1,779 |

`make unit-size` gives the binner 1,779 LUT cells and no EBR, 104 LUT
cells (6.2 %) over its baseline of 1,675 and 63 under the limit of 1,842.
The register bus and control unit measures 1,112 LUT cells at 7361fa8 and
1,203 with the four binner blocks on the bus, 91 more (8.2 %).

The figures are out of context, so the routes to the calibration unit,
the queue and the register bus are not included, and hold is unchecked.
`make pnr` was not run with this RTL.
