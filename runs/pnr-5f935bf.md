# Full place and route at 5f935bf

This is the release run of `make pnr` from a clean clone of commit
5f935bf, whose RTL every later commit keeps. Against the run at b090094
([pnr-b090094.md](pnr-b090094.md)) it adds the binner's old time base
flag, the packer's stale rule and registered input queue, the receiver's
count of command frames cut by a reset, the stream sequence step at the
global clear only, the reset of the calibration read-back addresses, the
round size loaded a cycle after its register write and the time base's
trigger patterns registered before the I/O cells. Same flow and options,
no floorplan, 120 minutes allowed per seed. Every seed finished, seed 3
last after 51.3 minutes, and `make pnr` exited 0:

    [pnr] every seed met every clock in 51.5 min

## Clocks

| clock | target | seed 1 (main) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_core | 75 MHz | 82.7 | 84.5 | 87.6 | 82.4 |
| clk_eth_tx | 125 MHz | 173.9 | 165.9 | 176.3 | 154.6 |
| link 0 | 125 MHz | 179.0 | 189.8 | 192.4 | 193.6 |
| link 1 | 125 MHz | 190.9 | 189.4 | 182.7 | 179.2 |
| link 2 | 125 MHz | 203.6 | 196.1 | 191.1 | 152.8 |
| link 3 | 125 MHz | 182.1 | 187.0 | 198.8 | 186.8 |
| rgmii_rxc | 125 MHz | 151.0 | 186.5 | 158.7 | 156.7 |

Every seed meets every clock. clk_core keeps 10 to 17 % over 75 MHz, up
from 3 to 13 % at b090094. The worst core paths differ by seed: the
register bus select into the read data reset on seed 1 (12.09 ns), the
calibration lane's issue logic on seed 2 (11.84 ns), a queue bank's EBR
read into its head register on seed 3 (11.41 ns) and the link counter
read-back on seed 4 (12.13 ns), each mostly routing:

    Info:   clk-to-q  0.46  0.46 Source regbus.reg_addr_TRELLIS_FF_Q_4.Q
    Info:      logic  0.21  9.57 Source lanes[0].receiver.regs.read_index_LUT4_Z_1.F
    Info:      logic  0.21 10.51 Source lanes[0].receiver.regs.counter_ram.0.5$DPRAM_COMB0.F
    Info:      setup  0.00 12.13 Source lanes[0].receiver.regs.reg_rdata_TRELLIS_FF_Q_6.DI

| commit | clk_core by seed (1 / 2 / 3 / 4) | seeds meeting every clock | longest seed |
| --- | --- | --- | --- |
| 71581ad | 66.8 / 71.8 / 73.8 / 70.2 MHz | 0 of 4 | |
| f074534 | 77.3 / 74.0 / 87.0 / 83.6 MHz | 3 of 4 | |
| 6331116 | 89.8 / 80.0 / 82.1 / 86.1 MHz | 4 of 4 (seed 3 from its rerun) | 58.2 min |
| b090094 | 78.6 / 77.3 / 82.6 / 84.6 MHz | 4 of 4 | 69.7 min |
| 5f935bf | 82.7 / 84.5 / 87.6 / 82.4 MHz | 4 of 4 | 51.3 min |

## Utilization (every seed)

| resource | used | device |
| --- | --- | --- |
| TRELLIS_COMB | 50,163 | 83,640 (60 %) |
| TRELLIS_FF | 36,454 | 83,640 (44 %) |
| TRELLIS_RAMW | 474 | |
| DP16KD | 123 | 208 (59 %) |
| MULT18X18D | 0 | 156 |

## Crossings, hold and bitstream

`scripts/crossings.py` found every crossing within its bound on every
seed. The largest routed delay per clock pair lies between 1.09 and
4.26 ns against 8 ns (4.26 ns on seed 4, at most 2.90 ns on the others).
`ecppack` packed the bitstream of seed 1 (not committed). Hold time is not
analysed, because nextpnr-ecp5 reports none. The placement of seed 1 with
its legend of units is in
[pnr-5f935bf-placement.png](pnr-5f935bf-placement.png).
