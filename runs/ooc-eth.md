# Out-of-context timing of the packer, MAC, control path and register bus

`make ooc-eth` synthesizes each unit alone with `synth_ecp5 -nowidelut` and
places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --seed 1`, at 100 MHz for the core units
and 166 MHz for the eth_tx and eth_rx units. `tt_eth` holds all three
domains with the packet, reply and command buffers and the crossings, and
is constrained per clock by a generated `--pre-pack` file
(`ctx.addClock`). Seeds 2 and 3 of `tt_eth` were run with
`make ooc-eth ETH_SEED=2` and `ETH_SEED=3`, each in its own `BUILD` folder.

## Final figures

| unit | clock | target | seed 1 | FF | LUT (COMB) | EBR |
| --- | --- | --- | --- | --- | --- | --- |
| tt_packer | core | 100 MHz | 155.1 MHz | 203 | 493 | 0 (18 LUTRAM) |
| tt_packer_regs | core | 100 MHz | 163.8 MHz | 379 | 720 | 0 (8 LUTRAM) |
| tt_ctrl | core | 100 MHz | 163.5 MHz | 407 | 476 | 0 |
| tt_regbus | core | 100 MHz | 168.3 MHz | 104 | 383 | 0 |
| tt_sys_regs | core | 100 MHz | 190.1 MHz | 185 | 292 | 0 |
| tt_eth_tx | eth_tx | 166 MHz | 191.9 MHz | 1004 | 1135 | 0 |
| tt_eth_rx | eth_rx | 166 MHz | 186.2 MHz | 873 | 743 | 0 |

Every unit meets its target alone, and so does the combined `tt_eth` on
each seed:

| tt_eth | clk_core (100) | clk_eth_tx (166) | clk_eth_rx (166) |
| --- | --- | --- | --- |
| seed 1 | 123.1 MHz | 183.8 MHz | 194.4 MHz |
| seed 2 | 131.7 MHz | 174.4 MHz | 180.3 MHz |
| seed 3 | 125.8 MHz | 188.8 MHz | 181.2 MHz |

`tt_eth` uses 3,736 COMB, 3,654 FF, 19 DP16KD and 26 LUTRAM blocks
(TRELLIS_RAMW). COMB counts LUT4s, both halves of every CCU2C and the read
LUTs of the LUTRAM. `tt_eth_tx` alone no longer holds the buffer output
registers, which moved into the EBRs (see below), so its FF count fell by 64.

## Against the plan

| group | units | LUT | EBR | plan |
| --- | --- | --- | --- | --- |
| tag packer, UDP and MAC | tt_eth less tt_ctrl | 3,260 | 16 | 3,500 LUT, 16 EBR |
| register bus and control | tt_ctrl, tt_regbus, tt_sys_regs | 1,151 | 3 | 1,500 LUT, 2 EBR |

The control group's EBR are the command buffer (one) and the reply buffer
(two), which sit inside `tt_eth`. The reply buffer took one EBR as a 512 x
36 pseudo dual-port block while it was inferred. Built from DP16KD with the
output register it takes two 1024 x 18 blocks, so the group is one EBR over
its estimate. The whole design uses 123 of the 208 EBR.

## Runs that failed, and their fixes

The first run missed three units:

```
tt_packer  Max frequency for clock 'clk': 79.18 MHz (FAIL at 100.00 MHz)
tt_eth_tx  Max frequency for clock 'clk': 122.40 MHz (FAIL at 166.00 MHz)
tt_eth_rx  Max frequency for clock 'clk': 98.74 MHz (FAIL at 166.00 MHz)
```

The packer read its input queue from LUTRAM, compared slot[47:9] with the
last marker (39 bits), added the words needed to the packet length and only
then decided to pop. The entry now carries a flag, set as it is queued,
that its slot[47:9] equals that of the entry before it, and the room, the
flush time and the ring state are held in registers. The transmitter added
the payload length twice before the checksum adder behind a 9-way word
choice, and the receiver folded the IP checksum and added the lengths in
the cycle after the frame ended. The lengths are now registered when the
frame is chosen, the checksum is a free-running adder tree, and the
receiver checks each field a few bytes after it arrives.

The combined run then showed the DP16KD output without its register:

```
clk-to-q  5.05  5.05 Source packet_buffer.mem.0.3.DOB1
routing   1.19  6.24 Net data_word[7] (55,46) -> (63,47)
logic     0.21  6.45 Source transmitter.read_word_LUT4_Z_29.F
```

The buffer outputs now go straight into holding registers, one cycle more
of read latency. Later combined runs found the Gray decode and subtraction
of the ring counts in the transmitter's frame choice (the ring flags are
now registered from registered counts), a 48-bit MAC compare mapped as a
chain of seven LUTs (now compared in 16-bit parts) and the preamble and
SFD compares in front of the receiver's state (now registered with the
byte).

| unit, seed 1 | first run | after these fixes |
| --- | --- | --- |
| tt_packer | 79.2 MHz | 141.1 MHz |
| tt_eth_tx | 122.4 MHz | 205.2 MHz |
| tt_eth_rx | 98.7 MHz | 186.2 MHz |
| tt_eth clk_core | 83.2 MHz | 138.5 MHz |
| tt_eth clk_eth_tx | 109.3 MHz | 163.4 MHz |
| tt_eth clk_eth_rx | 90.2 MHz | 206.5 MHz |
| tt_packer_regs LUTs | 1,294 | 720 |
| tt_eth LUTs | 4,396 | 3,727 |

The packer block's thirteen 32-bit counters moved into LUTRAM behind a
scanner, which took 574 LUTs off it, and the address crossings now offer
their word again after every acknowledge instead of comparing it with the
last one, which took 291 more off `tt_eth`.

## Buffer output register

The combined runs above kept failing eth_tx on the same path, from the
packet or reply buffer into the transmitter's holding register (before the
fix, seeds 1 to 3):

```
clk-to-q  5.05  5.05 Source packet_buffer.mem.0.11.DOB1
routing   1.08  6.12 Net data_word[23] (46,46) -> (46,49)
clk-to-q  5.05  5.05 Source packet_buffer.mem.0.6.DOB0
routing   1.18  6.22 Net data_word[12] (55,46) -> (60,44)
clk-to-q  5.05  5.05 Source reply_buffer.mem.0.0.DOB10
routing   1.02  6.07 Net reply_word[28] (37,46) -> (37,49)
```

In the whole design the 16 EBR of the packet buffer are spread over the EBR
rows of the die while the transmitter is placed in one spot, so the route
grows to 4 ns and clk_eth_tx missed its own 125 MHz (87.4 to 108.3 MHz on
the seeds of the four-seed run that finished):

```
clk-to-q  5.05  5.05 Source eth.packet_buffer.mem.0.7.DOB0
routing   4.19  9.24 Net eth.data_word[14] (6,22) -> (83,21)
Sink eth.transmitter.data_held_TRELLIS_FF_Q_14.M
```

The 5.05 ns is the clock-to-out of an EBR read without its output
register, and Yosys never maps a read into that register, so every EBR was
built with REGMODE "NOREG". The packet and reply buffers are now
`tt_eth_dpram` with `OUTPUT_REG = 1`, which instantiates DP16KD directly
with REGMODE_B "OUTREG" and OCEB tied high. The packet buffer is 16 blocks
of 8192 x 2 and the reply buffer two blocks of 1024 x 18, with the address
and data pins used as Yosys's own mapping uses them for those widths (word
address on AD13 to AD1 for x2 and on AD13 to AD4 for x18, byte write
enables on AD1 and AD0 for x18). The output register is loaded in every
cycle, exactly as `data_held` and `reply_held` were, so those registers
were removed from `tt_eth_tx` and its read latency is unchanged. The
command buffer, read in the core domain, stays inferred.

nextpnr's timing database gives the EBR output register 0.84 ns instead of
5.05 ns. A DP16KD buffer read into fabric registers, placed and routed out
of context at 300 MHz, shows it:

```
clk-to-q  0.84  0.84 Source a.blocks.ebr[8].ram.DOB0
routing   1.43  2.27 Net rd[16] (44,46) -> (55,45)
```

The same buffer without the output register reaches 141.6 MHz, with it
384.6 MHz. In `tt_eth` the buffer path has left the top of the report, and
the critical eth_tx path on every seed is now the transmitter's header byte
choice (`position` to `byte_value`, 5.3 to 5.7 ns).

### Verification

Simulation uses the DP16KD instances themselves, with the behavioural
model in `sim/ecp5/DP16KD.v`. There is no separate path for synthesis.

| check | result |
| --- | --- |
| `make eth-smoke` | pass, 156 frames, 11,612 tags checked |
| RGMII stream before and after, `TB_TX_TRACE` | identical, 70,763 active cycles |
| `make eth-dpram` | pass, six shapes, about 20,000 read cycles each |
| `make eth-lint`, `make lint-rtl` | pass |
| `make top-smoke` | pass |

The stream comparison ran `tests/unit/eth_smoke/run.sh` with `TB_TX_TRACE`
set once on the previous revision's `rtl` and once on this one, and
compared the two files. `eth-dpram` compares the DP16KD buffer with the
inferred buffer plus one register, and Yosys's own DP16KD mapping of the
inferred buffer on the same model, for 8192 x 32, 512 x 32, 1024 x 32,
2048 x 32, 4096 x 32 and 16384 x 16. Each new check was seen to fail once.
With REGMODE_B "NOREG" in the buffer, eth-smoke fails with 48 errors and
the traces differ at line 9. With the model taking its word address from
the low address bits, eth-dpram fails with 19,960 of 19,994 cycles
different. The model stops on a REGMODE, WRITEMODE or clock inversion it
does not cover and on a reset in RESETMODE "ASYNC".

### Figures

| run | clk_eth_tx | clk_core | clk_eth_rx |
| --- | --- | --- | --- |
| tt_eth out of context, seed 1, before | 163.4 MHz, fail at 166 | 138.5 MHz | 206.5 MHz |
| tt_eth out of context, seed 2, before | 160.7 MHz, fail at 166 | 129.9 MHz | 190.0 MHz |
| tt_eth out of context, seed 3, before | 164.8 MHz, fail at 166 | 120.5 MHz | 193.8 MHz |
| tt_eth out of context, seed 1, after | 183.8 MHz | 123.1 MHz | 194.4 MHz |
| tt_eth out of context, seed 2, after | 174.4 MHz | 131.7 MHz | 180.3 MHz |
| tt_eth out of context, seed 3, after | 188.8 MHz | 125.8 MHz | 181.2 MHz |
| whole design, before, seeds that finished | 87.4 to 108.3 MHz, fail at 125 | – | – |
| whole design, seed 1, after | 188.7 MHz | 73.1 MHz, fail at 75 | 186.3 MHz |

The out-of-context rows after the fix come from `make ooc-eth` with
`ETH_SEED` set to 1, 2 and 3, each in an empty build folder. The rows
before it come from the same Yosys and nextpnr commands on the previous
revision's `rtl/eth` and `rtl/regs`, and repeat the figures of the earlier
combined runs. For the whole design, every `rtl/**/*.v` was synthesized
with `scripts/synth.tcl` as `make synth` does, and seed 1 was placed and
routed with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json tt_top.json \
    --lpf constraints/tt.lpf --placer static --seed 1 --report report.json
```

against the targets of `constraints/tt.lpf` (125 MHz for clk_eth_tx,
75 MHz for clk_core).

In context, clk_eth_tx now has 2.7 ns of slack at 125 MHz, and its
critical path lies inside the transmitter (`load_step` to the reset of
`load_words`, 5.30 ns). The eth_rx figure is that of the RGMII receive
clock. clk_core misses 75 MHz on this seed:

```
Max frequency for clock '$glbnet$clk_core': 73.09 MHz (FAIL at 75.00 MHz)
clk-to-q  0.46  0.46 Source regbus.reg_addr_TRELLIS_FF_Q_3.Q
routing   3.10  6.63 Net lanes[3].receiver.regs.bus_counter_..._Z[1] (108,36) -> (89,64)
routing   2.44  9.28 Net lanes[0].receiver.regs.access_..._D[1] (89,64) -> (57,72)
setup     0.00 13.68 Source lanes[0].receiver.locked_core_..._TRELLIS_FF_Q_1.DI
```

That path runs from the register bus address through the register decode
of the link receivers, with 10.58 ns of its 13.68 ns in routing, and holds
no Ethernet logic. Only seed 1 was run in context.

### Not checked

No hold analysis and no crossing report were made out of context, because
such a run has no cross-clock constraints. The crossings are covered by
the top-level run. The model covers one data width on both ports, with
zero initial contents, and has no INITVAL or 36-bit pseudo dual-port shape,
so it cannot yet simulate a netlist from `make synth`, whose inferred RAMs
use both. The EBR output register has not been seen on hardware.

## After the packer's stale rule (47a4cf9)

`make ooc-eth` on seed 1 from a clean export of 47a4cf9, where the
packer's input queue sits in registers and drops tags more than 25,000
slots behind S: tt_packer 141.4 MHz against 100 MHz (412 FF, 652 LUT),
tt_eth clk_core 138.4, eth_tx 173.5 and eth_rx 182.6 MHz. The other
Ethernet units lie between 165 and 179 MHz.

## After the core reset copies (fd89236)

With the core reset copies in, `tt_eth` failed on every seed although the
transmitter and receiver had not changed. The placement moved, and two
long decode paths went over. In the transmitter the
header byte choice compared `position` with 8, 33 and 34 in line, six LUT
levels in front of `byte_value`. In the receiver the stop check compared
`position` with 41 in front of the clock enable of the lost count, seven
LUT levels.

```
seed 1, clk_eth_tx 160.49 MHz (FAIL at 166.00 MHz)
clk-to-q  0.46  0.46 Source transmitter.position_TRELLIS_FF_Q_3.Q
logic     0.21  1.70 Source transmitter.byte_first_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z.F
logic     0.21  6.11 Source transmitter.in_header_..._LUT4_D_Z_LUT4_D.F
setup     0.00  6.23 Source transmitter.byte_value_TRELLIS_FF_Q_6.DI
1.71 ns logic, 4.52 ns routing

seed 3, clk_eth_rx 158.23 MHz (FAIL at 166.00 MHz)
clk-to-q  0.46  0.46 Source receiver.position_TRELLIS_FF_Q_5.Q
logic     0.21  1.66 Source receiver.in_payload_LUT4_B_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z.F
logic     0.21  5.98 Source receiver.lost_TRELLIS_FF_Q_CE_LUT4_Z.F
setup     0.00  6.32 Source receiver.lost_TRELLIS_FF_Q_1.CE
1.71 ns logic, 4.61 ns routing
```

The transmitter now registers each compare of `position` one byte ahead
(`at_sfd`, `at_first`, `at_sum_high`, `at_sum_low` and `at_last`), with
`!is_arp` folded into the checksum marks. The CRC register is preset to all
ones while the SFD is on the output (`byte_sfd`) instead of through a mux
on the CRC input, and `load_words` is taken one load step later from the
registered ARP flag. The receiver keeps `cut_window`, which equals
`state == FRAME && (in_payload || position == 41)` and is formed a cycle
ahead, and `payload_room`, which equals `payload_word != 66`, so the lost
count and the store strobe no longer decode the counters.

With these changes alone `tt_eth` passed on seed 1, but `tt_eth_tx` by
itself failed on seeds 2 and 3 (163.53 and 157.95 MHz). The LAUNCH state
loads the constant bits of `prefix` and the new marks through one shared
LSR net, decoded from the one-hot state in three LUT levels:

```
seed 3, tt_eth_tx alone
clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q_2.Q
logic     0.21  1.56 Source in_header_LUT4_D_Z_LUT4_Z.F
logic     0.21  2.95 Source in_header_LUT4_D_Z_LUT4_D.F
logic     0.21  4.61 Source prefix_TRELLIS_FF_Q_2_LSR_LUT4_Z.F
routing   1.37  5.97 Net prefix_TRELLIS_FF_Q_2_LSR (65,59) -> (68,48)
setup     0.36  6.33 Source in_header_TRELLIS_FF_Q.LSR
```

The LAUNCH loads now follow a `launch` register, which is set in READY
together with the state and cleared by a stop or a reset, so that LSR net
is driven straight from a flip-flop.

| run | clk_eth_tx (166) | clk_core (100) | clk_eth_rx (166) | tt_eth_tx alone | tt_eth_rx alone |
| --- | --- | --- | --- | --- | --- |
| seed 1, before | 160.49 MHz, fail | 140.73 MHz | 177.81 MHz | 196.27 MHz | 180.51 MHz |
| seed 2, before | 181.49 MHz | 131.20 MHz | 163.67 MHz, fail | 190.95 MHz | 183.59 MHz |
| seed 3, before | 162.44 MHz, fail | 123.90 MHz | 158.23 MHz, fail | 209.91 MHz | 188.64 MHz |
| seed 1, after | 185.49 MHz | 121.92 MHz | 200.08 MHz | 252.65 MHz | 198.65 MHz |
| seed 2, after | 185.56 MHz | 140.67 MHz | 213.13 MHz | 221.98 MHz | 200.88 MHz |
| seed 3, after | 186.92 MHz | 135.30 MHz | 200.56 MHz | 224.97 MHz | 195.85 MHz |

The rows before the fix are the runs at 0e1d03e, whose `tt_eth`,
`tt_eth_tx` and `tt_eth_rx` sources are those of the parent of this change.
The rows after it come from `make ooc-eth ETH_SEED=1`, `2` and `3`, each in
an empty `BUILD` folder. No core logic changed, so the lower clk_core of
seed 1 is placement spread. `tt_eth_tx` went from 1,004 to 1,011 FF and
from 1,146 to 1,125 COMB, `tt_eth_rx` from 880 to 882 FF and from 752 to
745 COMB, and `tt_eth` from 3,916 to 3,925 FF and from 3,950 to 3,947
COMB.

The critical eth_tx path of `tt_eth` is now the buffer read address, from
the state through five LUT levels to the LSR of `reply_addr` or
`data_addr` (5.35 to 5.39 ns on the three seeds). The eth_rx paths are a
field compare, the frame length check and a `position` decode, 4.69 to
5.00 ns.

```
seed 1, clk_eth_tx 185.49 MHz
clk-to-q  0.46  0.46 Source transmitter.state_TRELLIS_FF_Q_3.Q
logic     0.21  1.68 Source transmitter.fetch_first_LUT4_C_D_LUT4_Z.F
logic     0.21  4.52 Source transmitter.reply_addr_TRELLIS_FF_Q_LSR_LUT4_Z.F
setup     0.36  5.39 Source transmitter.reply_addr_TRELLIS_FF_Q.LSR
1.86 ns logic, 3.54 ns routing

seed 3, clk_eth_rx 200.56 MHz
clk-to-q  0.46  0.46 Source receiver.position_TRELLIS_FF_Q_5.Q
logic     0.21  1.32 Source receiver.ip_good_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_Z.F
logic     0.21  4.09 Source receiver.position_TRELLIS_FF_Q_LSR_LUT4_Z.F
setup     0.36  4.99 Source receiver.position_TRELLIS_FF_Q.LSR
1.86 ns logic, 3.13 ns routing
```

### Verification

| check | result |
| --- | --- |
| RGMII stream before and after, `TB_TX_TRACE` | identical, 70,438 active cycles, for both initial-value seeds of eth-smoke |
| old and new units in lockstep | no difference in 260 million cycles |
| `make eth-lint eth-smoke eth-dpram lint-rtl` | pass |
| `make top-smoke top-control top-control-errors` | pass |

The lockstep run simulated the previous `tt_eth_tx` and `tt_eth_rx` next to
the new ones in one Verilator model with the same inputs and compared every
output on every edge. The inputs were random data and reply descriptors
(ARP and command replies, 0 to 511 payload words), random received frames
(ARP requests, command frames with good and bad headers, FCS errors,
RX_ER, runts, truncated frames and frames over 2,047 bytes), a ring that
is sometimes full, and random resets and stops of the crossing, including
stops of one to three cycles. It was seen to fail on four planted faults:
the cut window a byte early, the payload limit a word early, no CRC preset,
and `launch` kept through a stop. That model was a scratch build and is
not part of the repository. The test targets were run on an export of the
committed tree with the two changed files.

Of the registers that were there before, two now hold other values at
times. The CRC register holds all ones while the first header byte is on
the output, where it held a stale value that the input mux ignored, and
`load_words` is loaded one cycle later, still a cycle before READY reads
it. No whole-design placement was run, and no hold or
crossing check was made out of context.
