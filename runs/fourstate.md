# Four-state run of tt_top from power-up

The four-state run simulates the RTL of `tt_top` in Icarus with the
project's ECP5 primitive models and lets every signal start as X. Only the
design's own initial values, which synthesis turns into flip-flop and
memory start values, and the start values of the primitive models are
known at time 0. The testbench drives the board from power-up and fails
when any output port is X or Z after its domain has left reset. The
figures below come from a clean clone of commit 5b45837, Icarus 13.0,
run with

    make fourstate fourstate-planted BUILD=/var/cache/tt-build/fourstate/clone
    make fourstate-counters BUILD=/var/cache/tt-build/fourstate/clone

`fourstate` took 56 s and `fourstate-planted` 48 s of wall time, side by
side, for 60 us of simulated time each. In `make test` on a clean clone of
977b50e (49 passed, 0 failed, 7.0 minutes with 10 jobs) they took 131 s
and 140 s beside the other tests.

## Stimulus

| input | drive |
| --- | --- |
| `clk_25m` | 25 MHz from time 0 |
| `rst_n` | low from time 0, high at 2 us |
| `link_clk`, `link_data` | X until each chip sees its first `sync_out` edge, then idle frames with a count that starts at 100,000 × (k + 1) + 17k, a restart frame after every clear, and no reference frames |
| `rgmii_rxc` | 125 MHz from 1.5 ns |
| `rgmii_rxd`, `rgmii_rx_ctl` | low, then one command frame from 12 us, centred on the RXC edges |
| `phy_mdio` | never driven by the testbench |

The command frame reads `system.IDENTITY` and comes from
`tests/cases/fourstate/identity.command.hex`, which
`tests/fourstate/make_command.py` writes from the model's packet and
register code (`make fourstate-cases`). The reply must come back to the
host's MAC and port with the header, status 0 and the read data
0x54544147, a good FCS and no X.

## Checks

The testbench counts the release of each domain itself. The board reset
ends when `rst_n` is high and the PLL has locked, and a domain leaves
reset on the third rising edge of its own clock after that, as
`tt_resets` gives it. The testbench also checks that `core_reset` and
`eth_tx_reset` fall on exactly that edge.

| port | domain | checked from | rule |
| --- | --- | --- | --- |
| `sync_out` | core | core release (2.033 us) | never X or Z |
| `trig_out` | core | core release | never X or Z |
| `led` | core | core release | never X or Z |
| `rgmii_txc` | eth_tx | eth_tx release (2.020 us) | never X or Z |
| `rgmii_tx_ctl`, `rgmii_txd` | eth_tx | eth_tx release | never X or Z, and every frame free of X |
| `phy_mdc` | tied low | 1 ps | never X or Z |
| `phy_mdio` | tied released | 1 ps | Z exactly while `mdio_oe` is low, 0 or 1 while it is high, and `mdio_oe` never X |
| `phy_reset_n` | board reset, asserted asynchronously | 1 ps | never X or Z |

At the end of the run, every link must be locked and live (`led` is
0xFF), and every chip must have seen at least two counter clears, the one
after the core reset and the one after its link locked. The run also
writes a snapshot of every design signal at the end and lists the
registers that still hold X or Z in `unknown_registers.txt`. That list is
for reading only and fails nothing.

## Results

| target | outcome | detail |
| --- | --- | --- |
| `fourstate` | pass | no X or Z on any port, reply at 13.2 us, links locked at 18.2 us, lock clears at 44.4 to 45.0 us, all links live by 50 us |
| `fourstate-planted` | pass (the run fails as required) | `led` unknown at the core release |
| `fourstate-counters` | fail | four packer counters read as X, the reply carries X on `rgmii_txd` |

From the `fourstate` log:

    [fourstate] 2.000 us: board reset ends (PLL locked, rst_n high)
    [fourstate] 2.020 us: eth_tx domain leaves reset
    [fourstate] 2.033 us: core domain leaves reset
    [fourstate] 13.202 us: reply of 64 bytes, 4 payload words as expected, first read data 54544147
    [fourstate] 18.153 us: all four links locked
    [fourstate] chip clears 2 2 2 2, reference requests left unanswered 1 1 1 1
    [fourstate] PASS at 60.000 us: no unknown output, reply at 13.202 us, links locked at 18.153 us

`fourstate-planted` runs the same scenario on a copy of
`rtl/link/tt_link_rx.v` in the build folder from which the reset of
`locked_core` is removed. The lock flag then holds X through the reset,
and the run fails with

    [fourstate] FAIL 2.033 us: led = 0000xxxx, X or Z after core release

The target passes only when the run fails and a failure line names `led`.

## Packer counters read as X

`fourstate-counters` reads all 23 packer registers in one command. The
read data of FCS_ERRORS, MALFORMED, RX_DROPS and COMMAND_FULL come back as
X (UDP payload words 31, 37, 39 and 41):

    [fourstate] FAIL 17.530 us: transmit frame of 246 bytes carries X or Z
    [fourstate]     UDP payload word 31 = xxxxxxxx

The four event flags of `tt_eth_rx` (`fcs_error_event`, `drop_event`,
`malformed_event` and `full_event`) have a synchronous reset and no initial
value, so they are X up to the first `rgmii_rxc` edge. On that edge
`tt_eth_event_sync` folds them into its toggle (`toggle <= toggle ^
in_event`), which stays X for the rest of the run, and every event the
core takes from it is X. On the device the flags start at 0, so this is a
simulation result, not a fault of the bitstream. Giving the four flags an
initial value of 0 in `tt_eth_rx.v`, as `lost_event` already has, made
the counters run pass on a copy in the build folder. The RTL was not
changed here, so `fourstate-counters` stays outside CI and fails.

## Primitive models

Two models changed for this run. `DELAYG` now passes its input straight
through in the factory modes, where it applies no delay. Before, it held
a stored 0 until the first change of the pin, so an undriven or unknown
pin read as 0. The USER_DEFINED branch keeps its transport delay and now
starts at X. The stop flop of `ECLKSYNCB` now starts at X instead of 0
and is loaded on the first falling edge of ECLKI, because no power-up
value for it was found. The I/O registers (`IDDRX1F`, `IDDRX2F`,
`ODDRX1F`), `CLKDIVF` and the `DP16KD` latches and array keep their start
value of 0. That is the state the models assume after configuration with
GSR enabled, and it was not checked against a Lattice document here.
`EHXPLLL` keeps LOCK low and its outputs low until lock. After the model
change, `lint-rtl`, `io-lint`, `io-capture`, `io-clocks`, `io-resets`,
`top-smoke`, `top-standin`, `top-standin-links`, `top-control`,
`netlist-models` and `eth-smoke` passed.

## What the run does not cover

* An `if` or `case` on an X condition takes a known branch in Icarus, so
  an X in control state can stay inside the design. With the reset of
  `clear_step` removed from a copy of `tt_timebase.v` (run by hand with the
  same testbench), no port went X. No
  clear reached the chips, and the run failed only on the end checks
  (`led` 00001111, no chip cleared), with `timebase.clear_step` in the
  list of unknown registers. A missing reset whose only effect is inside
  the design is not caught.
* At the end of `fourstate`, 235 design registers still hold X or Z,
  mostly in the calibration lanes, the binners, the queue banks and the
  packet buffer. No hit or reference frame is sent, so no tag reaches
  the lanes, the queue or the packer, and these data paths never leave X.
  The list was not reviewed register by register.
* The chips answer no reference request (one per chip in the run), so the
  drift tracker and the slot check see no reference item.
* The eth_rx domain has no output port and is seen only through the
  reply. Soft resets, link resets and a board reset in mid-run are not
  run.
* The PLL model holds its outputs low until lock, while the device's
  outputs may run before lock, so the design is not clocked before lock.
* `phy_reset_n` is known from 1 ps only because Icarus arms the reset
  synchronizers before the PLL model's LOCK start value propagates at
  time 0.

## Binner registers

Since 9c3bfec `fourstate-counters` reads every register of the four binner
blocks and system CLAMP_COUNT besides the packer registers. The 88 reads
go in three command frames (the packer and CLAMP_COUNT, the binners of
lanes 0 and 1, those of lanes 2 and 3), which are sent at 12 us, after
the reset, and again at 48 us. By then every link has locked and been
cleared, and each binner has taken 7 or 8 items, among them one restart
item, so the second pass reads the blocks after traffic has passed
through them. DEAD_TIME_n must read its reset value 0, and SUPPRESSED_n
and CLAMP_COUNT must read 0, because no hit and no write reaches the
design. The other counters are still checked for X only.

Every four-state run now also watches the four binners on each core edge
once their own reset copy is low. `in_ready`, `bank_valid`,
`bank_discard`, `full_drop`, `restart_drops`, `bank_mark`, `reg_ack` and
`reg_clamp` must never hold X or Z, and `reg_rdata` none in a cycle with
`reg_ack`.

`fourstate-planted-dead-time` (outside CI) runs the same case on a copy
of `tt_binner.v` whose dead-time write leaves out the clear after reset,
so DEAD_TIME stays X in Icarus. It passes only when a failure line names
a binner's `reg_rdata`. The four targets were run side by side on
9c3bfec with

    make -k -j4 fourstate fourstate-planted fourstate-counters fourstate-planted-dead-time BUILD=<build folder>

| target | outcome | wall time | detail |
| --- | --- | ---: | --- |
| `fourstate` | pass | 59 s | reply at 13.2 us, no binner event |
| `fourstate-planted` | pass (the run fails as required) | 54 s | `led` unknown at the core release |
| `fourstate-counters` | pass | 65 s | 6 replies as expected, 32 accesses and 63 or 64 items per binner, no X |
| `fourstate-planted-dead-time` | pass (the run fails as required) | 72 s | X on the first DEAD_TIME read of each binner, and 4 of the 6 replies carry X |

`fourstate-counters` took 63 s for its single frame before, so the change
adds a few seconds to CI. From its log:

    [fourstate] 48.002 us: binner items so far 8 8 7 7, restart items 1 1 1 1
    [fourstate] 66.370 us: reply of 310 bytes, 66 payload words as expected, first read data 00000000
    [fourstate]     binner 0         2.033 us               0  -, 32 accesses, 64 items
    [fourstate] PASS at 72.000 us: no unknown output, reply at 66.370 us, links locked at 15.593 us

and from the planted run:

    [fourstate] FAIL 18.847 us: binner 0 reg_rdata = 000000000000xxxx, X or Z on an acknowledge
    [fourstate] FAIL 24.442 us: transmit frame of 318 bytes carries X or Z
    [fourstate]     UDP payload word 3 = 0000xxxx

The packer counters that read X at 5b45837 read known values since
fe73df7, which starts the receiver's event flags at 0, and
`fourstate-counters` has passed in CI since then.

The binner's count RAM and drift RAM start at 0 from their `initial`
blocks, as the device does after configuration, so a missing clear of
either after reset does not show in this run. The last accepted times have
neither a start value nor a clear and are only read for an armed channel.
No photon reaches a binner, so the rule, the armed flags and the age
never judge a tag here, and no core reset is made in mid-run.
