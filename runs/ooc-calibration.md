# Calibration lane out of context

One lane of the calibration unit (`tt_calibration` with its eight
`tt_cal_histogram` and `tt_cal_table` instances) was synthesized and placed
and routed alone at 100 MHz, one third above the 75 MHz core clock. The
commands are those of `make calibration-ooc`:

```
yosys -p "read_verilog -DSYNTHESIS rtl/lane/tt_cal_histogram.v rtl/lane/tt_cal_table.v \
    rtl/lane/tt_calibration.v; synth_ecp5 -nowidelut -top tt_calibration; write_json tt_calibration.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq 100 --seed N --json tt_calibration.json --report report-N.json -l pnr-N.log
```

## Memories

The synthesis log maps every histogram through `$__PDPW16KD_` and every
table through `$__DP16KD_`. Yosys builds both from DP16KD primitives, the
histograms in the 36-bit pseudo dual port mode (DATA_WIDTH 36 on both
ports). The netlist holds 16 DP16KD, 8 per kind, and the table INITVAL
rows hold pos << 11 in both halves. `make calibration-synth` checks all of
this on every run.

```
mapping memory tt_calibration.channel[6].histogram.counts via $__PDPW16KD_
mapping memory tt_calibration.channel[7].table_ram.entries via $__DP16KD_
```

Two problems came up on the way. Without `no_rw_check` Yosys modelled the
tables' port A read against the port B write and duplicated every table
(24 EBR in all). A mux of the eight tables' and histograms' outputs cost
about 680 LUTs, so unselected memories now give zero from the EBR output
reset (RSTA and RSTB in SYNC mode) and the lane ORs them.

## Timing

The first routed run missed. The path ran from the hold stage's channel
register through the 8:1 select of the round state and the remaining-count
flags, the swap and wait decision and the move enable, back into the round
state registers, twelve LUT levels:

```
Info:   clk-to-q  0.46  0.46 Source in_channel_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.21  5.08 Source hold_swap_LUT4_Z.F
Info:      logic  0.21  7.40 Source hold_move_LUT4_Z.F
ERROR: Max frequency for clock 'clk': 94.24 MHz (FAIL at 100.00 MHz)
```

The fix decides every channel's next hit a cycle ahead into registered
per-channel flags (begin, swap, wait, count, last, guard), so the hold stage
only selects one registered bit. The flags lag the round state by up to
three cycles, which is safe because the hits of a lane move at least four
cycles apart. The smoke testbench asserts that spacing on every hit.

Three smaller steps followed. in_ready was made a function of registers
only, so the move decision no longer reaches the decoder's output enable.
That left seed 3 at 101.2 MHz on a path from `clearing` through the
read-back steal into the move enable, so the steal and the issue stage's
last-edge flag were registered. Seed 3 then ran from the edge count
through the 4:1 tap select to the histogram and table addresses (106.0
MHz, 7.5 ns of it routing to the eight EBR), so the position word now
shifts one edge after every issue and the address comes from registers.
The worst path is now the move decision into the round state:

```
Info:   clk-to-q  0.46  0.46 Source hold_channel_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  5.24 Source hold_move_LUT4_Z.F
Info:      setup  0.00  8.58 Source round_state[0]_TRELLIS_FF_Q_1.M
Info: 2.12 ns logic, 6.46 ns routing
```

| seed | first run | registered decisions | registered in_ready | registered steal | shifted positions |
| --- | --- | --- | --- | --- | --- |
| 1 | 94.24 | 111.68 | 109.70 | 114.68 | 128.93 |
| 2 | 89.35 | 117.90 | 121.20 | 111.96 | 121.42 |
| 3 | | 114.89 | 101.19 | 106.04 | 116.55 |
| 4 | | | 108.04 | 117.48 | 117.19 |

All figures are MHz against the 100 MHz target, from `make calibration-ooc`.

In the whole design at 6331116 the worst core path of seeds 3 and 4 ran
from the register bus's write data through the clamp of k and the mask of
N - 1 into `n_less_one` (12.18 and 11.61 ns, about 8 ns of it routing
across the die). Commit 84ddd68 tests the clamp bits directly and loads
the clamped k one cycle after the write, together with `n_less_one`. The
lane alone then gives:

| seed | shifted positions | k loaded a cycle later (84ddd68) | critical path |
| --- | --- | --- | --- |
| 1 | 128.93 | 125.42 | table EBR read into the rebuild sum |
| 2 | 121.42 | 116.84 | hold channel into the round state |
| 3 | 116.55 | 122.04 | table EBR read into the rebuild sum |
| 4 | 117.19 | 121.04 | table EBR read into the table read-back |

The out-of-context run has no route from the register bus, so the change
shows here only as a different placement of the same paths. The lane now
has 240 CCU2C (27 fewer) and 1,918 flip-flops (6 more).

## Resources

| resource | lane | plan per lane |
| --- | --- | --- |
| TRELLIS_COMB (LUT4, CCU2C halves, RAM LUTs) | 2,801 | 2,200 |
| TRELLIS_FF | 1,912 | |
| TRELLIS_RAMW | 32 | |
| DP16KD | 16 | 16 |

Before 84ddd68 Yosys reported 1,989 LUT4, 267 CCU2C, 32 TRELLIS_DPR16X4
and 1,912 TRELLIS_FF. The lane is 27 % above the plan's LUT estimate. From the module
statistics and removal experiments, the eight histogram read-modify-write
paths take about 960 of it (forwarding, increment and write-back, 25 bits
each), the register read
multiplexer with its twelve sources about 300 (an AND-OR form of it saved
only 6), the four 32-bit counters 128 in carry chains, and the rebuild
shifter about 140. One shared forwarding path per lane, fed by the ORed
EBR outputs, would save about 240 more but needs a separate write-data
select per histogram for the rebuild's clears. It was not done.

## Not checked

Hold timing and the routed lane inside the full design were not run here.
The table read-back, the counters and the register block were timed only
as part of this lane.
