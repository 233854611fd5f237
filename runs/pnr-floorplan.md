# Memory floorplan and three core paths, on the netlist of 6331116

Every worst path of the full runs at 6331116 spent 75 to 85 % of its
delay in routing, and seed 3 needed 58 minutes to route
([pnr-seed3.md](pnr-seed3.md)). The placements show why. The static
placer treats the four lanes as interchangeable and legalises the 123
memories greedily along the EBR rows, so on seed 1 the calibration
memories of lane 2 lie between X 4 and X 82 of rows 22 and 46, the link
FIFO of lane 2 sits at X 31 to 35 while its pins are at X 126, and the
calibration logic of lane 1 sits at X 93 to 121 while its decoder sits at
X 15 to 43.

All runs below place and route seeds 1 and 3, two at a time beside other
jobs, with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf
constraints/tt.lpf --placer static`, on the synthesized netlist of
6331116 or on 6331116's sources with the changes named. Those runs also
hold the single reference pulse per request of dc30ae6, on which 2532446
builds.

## Floorplan

`scripts/floorplan.py`, given to nextpnr as `--pre-place`, fixes every
DP16KD on a site before placement. The placer then builds each unit around
its fixed memories. The script fails on a memory that matches no group or
a group with more memories than sites.

| memories | EBR row | columns |
| --- | --- | --- |
| lane 0 link FIFO, calibration, queue bank 0 | 46 | 4 to 60 |
| lane 1 calibration, queue bank 1 | 70 | 4 to 55 |
| lane 1 link FIFO | 82 | 4, 6 |
| lane 2 link FIFO, calibration, queue bank 2 | 46 | 62 to 120 |
| lane 3 calibration, queue bank 3 | 70 | 69 to 120 |
| lane 3 link FIFO | 82 | 118, 120 |
| Ethernet buffers | 22 | 64 to 111 |

With it, every lane's link receiver, decoder, calibration and binner stay
on the side of the lane's pins (seed 3: lane 2's gearbox at X 114 to 123,
its FIFO at X 121 to 124, its calibration at X 85 to 114).

## Results

| run | seed | HPWL after legalising | router iterations | router time | total |
| --- | --- | --- | --- | --- | --- |
| 6331116 | 1 | 474,106 | 302,687 | 1,524 s | 51.4 min |
| 6331116 | 3 | 433,409 | 304,774 | 1,932 s | 58.2 min |
| 6331116, floorplan | 1 | 315,591 | 250,881 | 755 s | 34.6 min |
| 6331116, floorplan | 3 | 314,882 | 275,099 | 1,513 s | 52.0 min |
| 84ddd68 and 2532446, floorplan | 1 | 319,173 | 270,358 | 769 s | 31.2 min |
| 84ddd68 and 2532446, floorplan | 3 | 318,847 | 288,722 | 1,469 s | 40.4 min |
| 84ddd68, 2532446 and the reset flag, floorplan | 1 | 314,279 | 275,792 | 1,216 s | 32.5 min |
| 84ddd68, 2532446 and the reset flag, floorplan | 3 | 314,501 | 265,632 | 1,033 s | 33.3 min |
| 84ddd68, 2532446 and the reset flag, floorplan | 2 | 315,561 | 280,109 | 1,394 s | 38.7 min |
| 84ddd68, 2532446 and the reset flag, floorplan | 4 | 314,616 | 280,738 | 2,274 s | 58.2 min |

| run | seed | clk_core (75) | link 0 / 1 / 2 / 3 (125) | clk_eth_tx (125) | rgmii_rxc (125) |
| --- | --- | --- | --- | --- | --- |
| 6331116 | 1 | 89.8 | 135.7 / 140.1 / 161.0 / 154.8 | 163.4 | 193.6 |
| 6331116 | 3 | 82.1 | 170.9 / 146.0 / 177.1 / 190.0 | 187.6 | 183.0 |
| 6331116, floorplan | 1 | 69.0, missed | 129.5 / 172.0 / 189.9 / 154.4 | 182.6 | 192.1 |
| 6331116, floorplan | 3 | 72.9, missed | 147.5 / 178.4 / 179.3 / 163.2 | 196.0 | 169.5 |
| 84ddd68 and 2532446, floorplan | 1 | 79.6 | 189.5 / 166.5 / 135.3 / 161.3 | 169.6 | 199.8 |
| 84ddd68 and 2532446, floorplan | 3 | 83.5 | 166.1 / 166.8 / 140.7 / 152.7 | 174.3 | 189.6 |
| 84ddd68, 2532446 and the reset flag, floorplan | 1 | 85.5 | 165.0 / 152.7 / 145.1 / 156.8 | 184.7 | 193.6 |
| 84ddd68, 2532446 and the reset flag, floorplan | 3 | 83.9 | 165.2 / 180.7 / 144.5 / 139.1 | 192.0 | 193.8 |
| 84ddd68, 2532446 and the reset flag, floorplan | 2 | 86.2 | 186.5 / 160.7 / 146.9 / 143.8 | 181.6 | 169.6 |
| 84ddd68, 2532446 and the reset flag, floorplan | 4 | 78.8 | 174.8 / 166.3 / 143.4 / 161.3 | 184.3 | 180.0 |

All figures are MHz. The rows of 6331116 for seeds 1 and 3 are the reruns
of [pnr-seed3.md](pnr-seed3.md). The floorplan cuts the placed wire length
by a third and the router iterations by 5 to 18 %. The router time falls
by 20 to 50 % on most runs, though it also varies with the load of the
machine. Two runs spent 10 to 15 minutes near the end with 7,000 to
33,000 arcs left (seed 3 with 84ddd68 and 2532446, seed 4 with the reset
flag as well), for example

    Info:     231000 |    35529     190237 |  489   511 |     32986|     140.29    1436.72|

before finishing normally. The routed wires per tile do not grow (99th
percentile 183 to 185 against 184 to 189). The last run is `scripts/pnr.py
--floorplan scripts/floorplan.py` on seeds 1 and 3 and then 2 and 4: every
seed met every clock, kept every crossing within its bound (largest 3.38
ns against 8 ns) and packed its main seed's bitstream. The placement of
seed 1 is in [pnr-floorplan-placement.png](pnr-floorplan-placement.png).
`make pnr FLOORPLAN=scripts/floorplan.py` passes the floorplan. On the
netlist of f7b2ce9 the script fixes all 123 memories in its 13 groups. The
default leaves the memories free, because the release run of the current
sources at 5f935bf ([pnr-5f935bf.md](pnr-5f935bf.md)) was made without the
floorplan and met every clock on all four seeds (clk_core 82.4 to 87.6 MHz
against 78.8 to 86.2 here), and no run of the current sources has used the
floorplan.

## Core paths

The worst core path of each run, with seeds 2 and 4 of 6331116 from
[pnr-6331116.md](pnr-6331116.md):

| run | seed | path | delay | routing |
| --- | --- | --- | --- | --- |
| 6331116 | 1 | calibration hold stage into the issue stage enable | 11.13 ns | 9.43 ns |
| 6331116 | 2 | calibration issue stage into the round state | 12.50 ns | 10.59 ns |
| 6331116 | 3 | register bus write data into a calibration lane's n_less_one | 12.18 ns | 8.24 ns |
| 6331116 | 4 | register bus write data into a calibration lane's n_less_one | 11.61 ns | 8.05 ns |
| 6331116, floorplan | 1 | time base clear sequence to the ODDRX1F of trig_out[1] | 14.48 ns | 12.88 ns |
| 6331116, floorplan | 3 | time base phase to the ODDRX1F of trig_out[2] | 13.72 ns | 12.12 ns |
| 84ddd68 and 2532446, floorplan | 1 | core reset into the queue's drain and bank 3's head0 | 12.56 ns | 10.85 ns |
| 84ddd68 and 2532446, floorplan | 3 | core reset into lane 1's calibration in_ready | 11.98 ns | 10.04 ns |
| 84ddd68, 2532446 and the reset flag, floorplan | 1 | register bus address into lane 1's link register block | 11.70 ns | 9.04 ns |
| 84ddd68, 2532446 and the reset flag, floorplan | 3 | core reset into lane 1's binner FIFO full flag | 11.92 ns | 10.21 ns |
| 84ddd68, 2532446 and the reset flag, floorplan | 2 | core reset into the queue's bank comparison | 11.61 ns | 9.90 ns |
| 84ddd68, 2532446 and the reset flag, floorplan | 4 | core reset into the queue's bank comparison | 12.70 ns | 10.99 ns |

**Round size write (84ddd68).** The write data came from the register bus
across the die, then the 32-bit clamp of k as two carry chains and the
mask of N - 1 (3.56 ns of logic on seed 4). The clamp now tests bits, and
the clamped k loads k_setting and n_less_one a cycle later, in the cycle
that sets the acknowledge. The path does not appear in the later runs.

**Time base pins (2532446).** With the floorplan, the drift tracker moved
to the top of the die and took the time base's reference-send decision
with it, so the trigger pattern ran from the clear sequence at Y 78 to the
decision at Y 21 and back across the die to the pins:

```
routing  3.81  6.40 Net timebase.ref_go_LUT4_Z_2_C[2] (56,78) -> (52,21)
routing  3.72 10.33 Net timebase.ref_go[1] (52,21) -> (51,79)
routing  3.22 14.38 Net timebase.trig_second[1] (51,79) -> (0,83)
setup    0.10 14.48 Source trig_out[1]$tr_io$IOL.TXDATA1
```

The pin patterns are now formed from the next state and held in fabric
registers, so each pin's route starts at a register. `make
timebase-equiv` shows the pins and every other output unchanged in every
cycle (SymbiYosys, 60 cycles from reset, both halves of every ODDRX1F).

**Core reset.** Both worst paths of the run with 84ddd68 and 2532446 start
at the core reset register at the top right and cross the die into logic
that uses the reset combinationally. The calibration lane's in_ready and
out_valid are now gated by a flag that the reset clears asynchronously, as
the decoder's room flag is. The flag rises a cycle after the reset, while
the histogram clear still holds in_ready low and the output stage is
empty, so both handshakes are unchanged. This change was committed as part
of 5c6ddc0. The queue's drain path uses the reset inside the queue RTL and
was not changed.

With the reset flag as well, the worst core paths keep 0.6 to 1.7 ns of
the 13.33 ns, all with 9 to 11 ns of routing from a signal that fans out
across the die: the register bus address into a link register block, and
the core reset into a binner's FIFO flag and, on seeds 2 and 4, into the
queue's comparison of bank heads, where the queue RTL uses the reset
combinationally.

## Worst paths of the other clocks at 6331116

Over the four seeds of 6331116:

| clock | path | delay | routing |
| --- | --- | --- | --- |
| link clocks | hunt's slip decision into offset or slip_epoch | 5.85 to 7.37 ns | 4.35 to 5.87 ns |
| link clocks | gearbox word into the CRC remainder or the frame enable | 5.65 to 6.23 ns | 4.15 to 5.54 ns |
| clk_eth_tx | transmitter's load word, packet buffer EBR or byte position | 5.33 to 6.20 ns | 3.83 to 4.87 ns |
| rgmii_rxc | receiver's index, byte or payload word into its checks | 5.16 to 5.93 ns | 3.23 to 4.07 ns |

## Other units

The worst paths of the other clocks lie in units outside these changes:
the link hunt's slip decision into offset and slip_epoch (link clocks,
5.53 to 7.72 ns of 8 ns over the floorplan runs), the Ethernet
transmitter's state and byte position (clk_eth_tx, 5.21 to 5.90 ns) and
the RGMII receiver (rgmii_rxc, 5.00 to 5.27 ns). The queue alone still
reads its EBR without the output register ([ooc-queue.md](ooc-queue.md)).

## Not checked

Hold time is not analysed by nextpnr-ecp5. The runs used 6331116's
sources, not the current ones, so the link, drift tracker, packer and
queue changes made since are not in them, and the current design has not
been placed and routed with the floorplan. The floorplan names its memory
groups by instance path, so a renamed or added memory stops `make pnr`
with a message from the script until the table is extended.
