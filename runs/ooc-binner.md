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
