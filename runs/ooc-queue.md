# Calendar queue out of context

`tt_queue` (rtl/queue/) is synthesized alone with `synth_ecp5 -nowidelut`
and placed and routed with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --placer static --pre-place scripts/floorplan.py --freq 100 --seed N \
        --json tt_queue.json

on seeds 1 to 4 side by side (`make ooc-queue`). The target is 100 MHz, one
third above the 75 MHz core clock. `scripts/floorplan.py` fixes the 32
DP16KD of the four banks on the sites they take in the whole design
(banks 0 and 2 in EBR row 46, banks 1 and 3 in row 70, towards the middle
of the die).

## Result

Queue RTL of commit 0876c19, with and without the memory floorplan:

| seed | floorplan | no floorplan |
| --- | --- | --- |
| 1 | 111.61 MHz | no placement, RAM overlap 25.0 % at step 5,240, stopped after 11 min |
| 2 | 113.70 MHz | 108.47 MHz |
| 3 | 113.77 MHz | 110.20 MHz |
| 4 | 110.90 MHz | 107.10 MHz |

With the floorplan every seed places, and the worst seed rises from 107.10
to 110.90 MHz. The critical path is still the EBR read into the prefetch
registers, now 9.02 ns on seed 4:

    clk-to-q  5.05  5.05 Source bank[0].lane_bank.memory.0.3.DOB4
       logic  0.21  6.43 Source bank[0].lane_bank.read_data_LUT4_Z_17_D_LUT4_Z.F
       setup  0.00  9.02 Source bank[0].lane_bank.head1_TRELLIS_FF_Q_30.DI
    5.67 ns logic, 3.35 ns routing

Resources: 32 DP16KD (8 per bank), 6,195 TRELLIS_COMB and 3,404 TRELLIS_FF
after packing, 18 TRELLIS_RAMW for the output queue.

## Why seeds 3 and 4 did not place

Each bank holds 4,096 entries of 36 bits, which Yosys builds from eight
DP16KD in the 2,048 by 9 shape: two halves of four blocks. Block k of the
lower half and block k + 4 of the upper half take the same 9 data-in bits
and drive the same 9 LUTs of the 2:1 half select. They differ only in
their write enable. A check of the netlist finds 16 such twin pairs and no
other memory with both its data inputs and its output sinks shared.

The static placer solves for cell positions by wire length and a density
field, and legalises the memories only once their overlap falls below
15 %. Twin blocks see almost the same wire-length pull, so the solver
draws them onto one spot. There both feel exactly the same density force
and move as one from then on. The density dumps of a diverging run
(`--static-dump-density`, seed 3 on the netlist of da645e7) show it:

| step | RAM overlap | memory blocks in the density dump |
| --- | --- | --- |
| 300 | 64.1 % | 32 blocks on 23 tiles, up to three on one |
| 400 | 50.0 % | 16 pairs stacked exactly, as many as there are twin pairs |
| 500 | 25.0 % | 8 pairs stacked, 16 blocks alone |
| 800 | 25.0 % | 8 pairs stacked |
| 1,100 | 25.0 % | 8 pairs stacked, each moved a few tiles |

One stacked pair is 2 of the 64 tiles of memory area, 3.1 %, so five or
more stacked pairs (15.6 %) stop the placer. The penalty then grows by one
per step with no limit (past 4,800 after 5,300 steps), because the placer
has no step limit. Whether the solver stacks five pairs depends on the
seed and on small changes of the netlist: the netlist of f074534 placed on
seeds 3 and 4 (110.18 and 107.38 MHz), and that of 0876c19 failed on seed
1. In the whole design the same 16 pairs are at most 32 of 246 tiles of
memory area (13 %), below the threshold, which is why the full runs always
placed.

Fixing the memories on their sites removes the stacking, because fixed
cells are not solved for. On the netlist that failed (da645e7):

| placer | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| static | 109.49 | 111.82 | no placement | no placement |
| HeAP (`--placer heap`) | 100.22 | 103.86 | 100.88 | 103.75 |
| static, memories fixed | 113.53 | 112.82 | 112.06 | 113.75 |

HeAP also places every seed, but 6 to 11 MHz lower. The fix lies in the
flow only, and the RTL is unchanged. Reading the banks through the DP16KD
output register, as the Ethernet buffers do, or building each bank from
nine 4,096 by 4 blocks would remove both the twins and the 2:1 select from
the critical path. Both are changes to the queue RTL, and neither has been
made.

## Runs that decided something

**First build, 77.6 MHz (seed 1).** The pick's pop selected the next head
of each bank, and the eligibility, stale and pairwise compares were made on
the selected slot, so the path ran from the registered stale bit through
the pick, the pop, the head mux and two carry chains into `head_stale`
(11.24 ns, 7.58 ns of it routing). The fix compares both candidate heads
(the current head and the one behind it) before the pick is known and lets
the pop select the registered result, in the bank and for each pair of
banks in the queue. The drain behaviour was unchanged: the seed 1 random
smoke run gave the same 14,701 outputs before and after.

**Second build, 96.9 MHz (seeds 1 and 2).** The close slot was then the
limit: a 48-bit compare of each mark with C and with the other marks, the
join gate, the lowest-mark select and the 5:1 mux of 48 bits into C, 10.32
ns in one cycle. C now takes two stages, the compares in the first and the
select in the second. The join gate could no longer compare a mark with C,
because a C already in the pipeline can be above the current one, so a
link joins when its mark reaches the cap S - 5,750, which bounds every C in
flight. The drain pipeline model showed that joining at C with two stages
moves C backwards, and passes with the join at the cap.

| build | seed 1 | seed 2 | seed 3 | seed 4 | critical path |
| --- | --- | --- | --- | --- | --- |
| pick selects, then compares | 77.60 | | | | stale bit to pick to compare |
| compares before the pick | 96.88 | 96.92 | | | close slot in one cycle |
| close slot in two stages | 107.50 | 108.74 | 113.12 | 111.73 | EBR read into head1 |
| 48-bit differences | 109.49 | 111.82 | no placement | no placement | EBR read into head0 |
| stale heads of every bank in one cycle (0876c19), memories fixed | 111.61 | 113.70 | 113.77 | 110.90 | EBR read into head1 |

Not checked: the queue inside the full placement, where the lanes are
placed on their own sides and the write ports arrive over long routes. The
write port is registered on entry for that reason.

## After the old time base flag (6776991)

With the flagged writes counted as flushed, the queue grew from 6,192 to
6,712 cells and from 3,405 to 3,697 flip-flops (seed 1). `make ooc-queue`
from a clean clone of 6776991, memories on their floorplan sites, gave
109.8 to 114.1 MHz on all four seeds against the 100 MHz target.
