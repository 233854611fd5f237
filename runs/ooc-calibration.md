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

## Move decision registered a cycle ahead

In the whole design the lane's issue logic was among the worst clk_core
paths (12.68 ns on seed 1 of a trial run at af304ae, 11.18 ns of it
routing). The path ran from `hold_channel` through the 8:1 select of the
registered round flags and the issue stage's state into `hold_move`, which
drives the clock enables of the whole issue stage, the round state and the
counters. Out of context it was not the worst path of any seed, but it was
the worst path of the hold and issue stages on every seed, 7.7 to 7.9 ns
(seven LUT levels on seed 2). Seed 2 before the change, timed with OpenSTA
from nextpnr's SDF:

```
   0.46    0.46 ^ hold_channel_TRELLIS_FF_Q/Q (TRELLIS_FF)
   0.98    3.29 ^ issue_valid_LUT4_B_Z_LUT4_Z_D_LUT4_Z/F (TRELLIS_COMB)
   0.96    5.27 ^ hold_move_LUT4_Z/F (TRELLIS_COMB)
   0.86    7.92 ^ calibrated_TRELLIS_FF_Q_7/CE (TRELLIS_FF)
```

The hold stage now decides a cycle ahead, for the item that it will hold
in the next cycle (the one arriving from the decoder, or the one still
waiting). The round step of that item (begin, count, last, guard, swap,
wait) is registered, and so are its remaining count less one, its guard
and its channel's active half. A forecast register tells whether the issue
stage can take an item in the next cycle, from its last-edge flag, the
next steal and the output queue's room. `hold_move` is then a function of
four registers (hold valid, forecast, wait, freeze), two LUT levels in the
routed lane, and freeze is applied after the registers so that a freeze
write meets the same hit as before. Two facts make the registered values
exact. A move empties the hold stage, so no move follows another in the
next cycle, and the values that only a move writes cannot change between
the read and the move. The round flags are seen as late as before, so the
existing rule that hits move at least four cycles apart still covers them.
The smoke testbench now asserts that no two moves are adjacent, that the
forecast equals the undelayed condition on every cycle with the hold stage
full, and that the count, guard and half read ahead equal the live values
at every move.

The same path after the change:

```
   0.46    0.46 ^ hit_wait_TRELLIS_FF_Q/Q (TRELLIS_FF)
   0.24    2.06 ^ hold_move_LUT4_Z/F (TRELLIS_COMB)
   0.56    5.62 ^ round_state[7]_TRELLIS_FF_Q/CE (TRELLIS_FF)
```

| seed | before (35a83f2) | critical path | after | critical path |
| --- | --- | --- | --- | --- |
| 1 | 120.48 | table EBR into the lookup sum | 124.75 | table EBR into the table read-back |
| 2 | 122.68 | table EBR into the lookup sum | 123.87 | table EBR into the lookup sum |
| 3 | 122.07 | rebuild shift into the table entry | 127.40 | table EBR into the lookup sum |
| 4 | 126.73 | table EBR into the lookup sum | 125.96 | table EBR into the lookup sum |

Fmax in MHz against the 100 MHz target, from `make calibration-ooc`. Each
routed seed was then placed and routed again with the same command and
`--sdf`, and OpenSTA timed every endpoint from that SDF, with the netlist
and the cell library written as `scripts/hold.py` writes them. The table
below gives the worst slack at 10 ns and its rank among all endpoints.

| seed | before, worst hold and issue path | after, move fan-out | after, decision registers |
| --- | --- | --- | --- |
| 1 | 2.28 ns, rank 30 (into `flag_write`) | 5.16 ns, rank 746 | 3.28 ns, rank 56 |
| 2 | 2.08 ns, rank 16 (into `calibrated` enable) | 4.38 ns, rank 477 | 3.23 ns, rank 55 |
| 3 | 2.06 ns, rank 5 (into `remaining` write data) | 3.66 ns, rank 98 | 3.29 ns, rank 56 |
| 4 | 2.25 ns, rank 4 (into `remaining` write data) | 3.86 ns, rank 236 | 3.91 ns, rank 257 |

The move now reaches the enables of the issue stage, the round state and
the counters with 1.6 to 2.9 ns more slack, and the worst path of the two
stages gains 1.0 to 1.6 ns. That path now ends at the few decision
registers (`hit_wait` from `hold_valid` through the channel select), which
sit next to the hold stage. The top of every seed's list is the EBR
outputs into the lookup sum and the table read-back, which were not
changed. Synthesis gives 1,972 LUT4 and 1,917 flip-flops against 2,004 and
1,919 before, and the placed lane 2,722 TRELLIS_COMB against 2,754.

A second form, with the round step worked out for the arriving and the
waiting item in parallel and chosen by `hold_valid`, gave 124.60 to 127.10
MHz and 2.74 to 3.86 ns on the decision registers for 29 more logic cells,
so it was not kept.

The new paths start partly at the decoder's output registers
(`in_channel`, `in_valid`), which the out-of-context run does not time.
With an input delay of 3 ns assumed for them, OpenSTA gives 1.75 to 2.49
ns of slack at 10 ns from `in_channel` to `hit_wait`, about five LUT
levels. In the whole design the decoder's clock-to-output and route must
stay under about 8 ns at 75 MHz, which was not checked, because `make pnr`
was not run for this change.

The lane is cycle-exact with the previous RTL. The smoke test's log, with
every output, register read and cycle count, is byte for byte that of
35a83f2 on the extended stimulus (which adds a full-rate block into a
binner stalled 85 % of the time, with histogram reads in flight). A
one-off Icarus run of both versions side by side on random items,
back-pressure, register traffic with freeze writes, and core resets
compared every output each cycle on 14 seeds of about 165,000 cycles each,
with no difference. `top-smoke` and the three `top-lanes` scenarios, run
on one copy of the working tree with the new lane and with the old one,
gave the same tags and the same registers. The latency of 9 cycles for a
lookup item and 6 for a token and the hit rate of one per 4 cycles are
unchanged.

Each new check was seen to fail on a planted copy of the RTL: the forecast
without the next steal (2 wrong cycles, then the lane did not drain),
without the output queue's pop, the count, guard or half read on the held
channel instead of the next one, and a hold stage that refills in the
cycle it moves (adjacent moves). The smoke script also fails when the
testbench saw no forecast behind a stolen cycle or after a full output
queue popped, as it did with the previous testbench.

## Not checked

Hold timing and the routed lane inside the full design were not run here.
The table read-back, the counters and the register block were timed only
as part of this lane.
