# Full place and route at b090094

This run repeats `make pnr` from a clean clone of commit b090094, which
holds the link reset after every take-down and the clock slip check, the
42 us restart limit, the single reference pulse per request, the packer's
flush of its input queue at a clear, the MAC address hold and the queue's
one-cycle stale drop of every bank. Same flow and options as the run at
6331116 ([pnr-6331116.md](pnr-6331116.md)), with the time limit of 120
minutes per seed that `make pnr` now applies. Every seed finished, the
last after 69.7 minutes.

## Clocks

| clock | target | seed 1 (main) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 75 MHz | 78.6 | 77.3 | 82.6 | 84.6 |
| clk_eth_tx | 125 MHz | 140.6 | 171.1 | 170.4 | 136.5 |
| link 0 | 125 MHz | 197.9 | 187.0 | 180.6 | 184.0 |
| link 1 | 125 MHz | 190.3 | 187.1 | 179.1 | 174.9 |
| link 2 | 125 MHz | 155.8 | 191.1 | 193.1 | 184.7 |
| link 3 | 125 MHz | 182.0 | 194.1 | 191.6 | 196.2 |
| rgmii_rxc | 125 MHz | 169.8 | 188.5 | 172.0 | 173.8 |

Every seed meets every clock, but clk_core has only 3 to 13 % to spare,
less than at 6331116 (80.0 to 89.8 MHz). The worst core path of seed 2
(12.93 ns) runs inside calibration lane 2, from its held channel through
the issue decision into the clock enable of `issue_final`, with about
three quarters of it in routing:

    Info:   clk-to-q  0.46  0.46 Source lanes[2].calibration.hold_channel_TRELLIS_FF_Q.Q
    Info:      logic  0.21  4.62 Source lanes[2].calibration.issue_valid_LUT4_B_Z_LUT4_Z.F
    Info:      logic  0.21  6.72 Source lanes[2].calibration.hold_move_LUT4_Z.F
    Info:      logic  0.21 10.08 Source lanes[2].calibration.issue_go_LUT4_C.F
    Info:      setup  0.00 12.93 Source lanes[2].calibration.issue_final_TRELLIS_FF_Q.CE

## Utilization (every seed)

| resource | used | device |
| --- | --- | --- |
| TRELLIS_COMB | 49,270 | 83,640 (59 %) |
| TRELLIS_FF | 35,849 | 83,640 (43 %) |
| DP16KD | 123 | 208 (59 %) |
| MULT18X18D | 0 | 156 |

## Crossings, hold and bitstream

`scripts/crossings.py` found every crossing within its bound on every seed.
On seed 1 the largest routed delays lie between 1.56 and 2.91 ns against
8 ns. `ecppack` packed the bitstream of seed 1 (not committed). Hold time
is not analysed, because nextpnr-ecp5 reports none. The placement of seed 1
with its legend of units is in
[pnr-b090094-placement.png](pnr-b090094-placement.png).

## What followed

The changes after b090094 (the round size loaded a cycle after its write,
the time base's pin patterns in registers, the calibration handshake gated
by a flag instead of the reset, the binner's old time base flag, the
packer's stale rule, the receiver's reset drop count) change the netlist.
The release run at 5f935bf ([pnr-5f935bf.md](pnr-5f935bf.md)) holds them
and gives clk_core 82.4 to 87.6 MHz. The calibration issue path itself was
not cut.
