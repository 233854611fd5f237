Pins and banks
--------------

The four links enter on the left and right sides at 2.5 V LVDS, two chips
per side. Both chips of one side share one bank (bank 6 on the left, bank 3
on the right), because each bank has two edge clocks and each side has two
edge clock dividers, and nextpnr gives ECLK1 and the second divider only to
the second edge clock of a bank. Each chip's forwarded clock enters on one
of the two PCLK pins of that bank, and its sync and reference-trigger
outputs use A/B pairs of the same bank, which carry true LVDS outputs.
Banks 0, 2 and 7 carry no signal but are powered at 2.5 V. The Ethernet PHY
and the 25 MHz oscillator are on bank 1 at 2.5 V. The oscillator enters on
URC_GPLL1T_IN, the dedicated input of the upper-right PLL. The board reset
and the LEDs are on bank 4 at 3.3 V.

=====  ======  ================================================
bank   VCCIO   use
=====  ======  ================================================
0      2.5 V   spare
1      2.5 V   RGMII, MDC, MDIO, PHY reset, 25 MHz oscillator
2      2.5 V   spare
3      2.5 V   links 2 and 3
4      3.3 V   rst_n, led[7:0]
6      2.5 V   links 0 and 1
7      2.5 V   spare
=====  ======  ================================================

Every differential pair is listed by its true pin. The complement is the
B pin of an A/B pair or the D pin of a C/D pair and is implied by
IO_TYPE=LVDS. LVDS inputs use the on-chip 100 ohm termination
(DIFFRESISTOR=100), so the board needs no termination resistors on them.
LVDS outputs need an external termination at the receiving chip.
``rst_n`` and ``phy_mdio`` have the weak pull-up of the I/O cell
(PULLMODE=UP), and the six RGMII outputs use SLEWRATE=FAST.

=============  ====  ==========  ====  ========  =============
port           pin   complement  bank  standard  pin function
=============  ====  ==========  ====  ========  =============
clk_25m        A24   -           1     LVCMOS25  URC_GPLL1T_IN
rst_n          AA22  -           4     LVCMOS33  -
link_clk[0]    H2    H1          6     LVDS      PCLKT6_0
link_data[0]   K1    L1          6     LVDS      -
link_data[1]   N3    M3          6     LVDS      -
link_data[2]   P6    N4          6     LVDS      -
link_data[3]   R6    T4          6     LVDS      -
link_data[4]   U6    U4          6     LVDS      -
link_data[5]   L2    M1          6     LVDS      -
sync_out[0]    P4    P5          6     LVDS      -
trig_out[0]    R4    T5          6     LVDS      -
link_clk[1]    H3    J3          6     LVDS      PCLKT6_1
link_data[6]   W5    W6          6     LVDS      -
link_data[7]   R3    P3          6     LVDS      -
link_data[8]   T2    R1          6     LVDS      -
link_data[9]   U1    T1          6     LVDS      -
link_data[10]  V4    U5          6     LVDS      -
link_data[11]  V1    U2          6     LVDS      -
sync_out[1]    W4    V6          6     LVDS      -
trig_out[1]    T3    U3          6     LVDS      -
link_clk[2]    H25   H26         3     LVDS      PCLKT3_0
link_data[12]  K26   L26         3     LVDS      -
link_data[13]  N24   M24         3     LVDS      -
link_data[14]  P21   N23         3     LVDS      -
link_data[15]  R21   T23         3     LVDS      -
link_data[16]  U21   U23         3     LVDS      -
link_data[17]  L25   M26         3     LVDS      -
sync_out[2]    P23   P22         3     LVDS      -
trig_out[2]    R23   T22         3     LVDS      -
link_clk[3]    H24   J24         3     LVDS      PCLKT3_1
link_data[18]  W22   W21         3     LVDS      -
link_data[19]  R24   P24         3     LVDS      -
link_data[20]  T25   R26         3     LVDS      -
link_data[21]  U26   T26         3     LVDS      -
link_data[22]  V23   U22         3     LVDS      -
link_data[23]  V26   U25         3     LVDS      -
sync_out[3]    W23   V21         3     LVDS      -
trig_out[3]    T24   U24         3     LVDS      -
rgmii_rxc      D13   -           1     LVCMOS25  PCLKT1_0
rgmii_rx_ctl   B13   -           1     LVCMOS25  -
rgmii_rxd[0]   B14   -           1     LVCMOS25  -
rgmii_rxd[1]   A14   -           1     LVCMOS25  -
rgmii_rxd[2]   A15   -           1     LVCMOS25  -
rgmii_rxd[3]   D16   -           1     LVCMOS25  -
rgmii_txc      E16   -           1     LVCMOS25  -
rgmii_tx_ctl   B16   -           1     LVCMOS25  -
rgmii_txd[0]   C16   -           1     LVCMOS25  -
rgmii_txd[1]   A16   -           1     LVCMOS25  -
rgmii_txd[2]   A17   -           1     LVCMOS25  -
rgmii_txd[3]   B17   -           1     LVCMOS25  -
phy_mdc        C17   -           1     LVCMOS25  -
phy_mdio       D17   -           1     LVCMOS25  -
phy_reset_n    E17   -           1     LVCMOS25  -
led[0]         AA23  -           4     LVCMOS33  -
led[1]         AB24  -           4     LVCMOS33  -
led[2]         AA24  -           4     LVCMOS33  -
led[3]         AB25  -           4     LVCMOS33  -
led[4]         AA25  -           4     LVCMOS33  -
led[5]         AE25  -           4     LVCMOS33  -
led[6]         AD25  -           4     LVCMOS33  -
led[7]         AF25  -           4     LVCMOS33  -
=============  ====  ==========  ====  ========  =============

The check ``scripts/check_pinout.py`` compares ``constraints/tt.lpf`` with
this plan, with the Trellis database of the package and with the table
above. It runs in CI as ``pinout-check``. If you move a pin, change the LPF
and the table together, or the check fails. ``make io-ring`` places the real
I/O cells on the pinout and checks the placement (see ``runs/io-ring.md``).

Clocks
------

==============  ==========================================  ==========  ==========================
clock           source                                      frequency   network
==============  ==========================================  ==========  ==========================
clk_25m         oscillator on A24                           25 MHz      dedicated PLL input
clk_core        PLL CLKOP, VCO 750 MHz / 10, PLL feedback   75 MHz      global
clk_eth_tx      PLL CLKOS, VCO / 6                          125 MHz     global
clk_eth_tx_90   PLL CLKOS2, VCO / 6, 90 degrees (2 ns)      125 MHz     global
link k edge     link_clk[k] through ECLKSYNCB               250 MHz     bank edge clock ECLK(k % 2)
link k          CLKDIVF of the edge clock, divide by 2      125 MHz     global
clk_eth_rx      rgmii_rxc on PCLKT1_0                       125 MHz     global
sync_out[k]     clk_core divided by three in ODDRX1F        25 MHz      I/O cell
rgmii_txc       clk_eth_tx_90 forwarded by ODDRX1F          125 MHz     I/O cell
==============  ==========================================  ==========  ==========================

The PLL runs with CLKI_DIV 1 and CLKFB_DIV 3. CLKOP is 0 degrees
(CPHASE 9), CLKOS is 0 degrees (CPHASE 5), and CLKOS2 is shifted by 1.5
VCO periods (CPHASE 6, FPHASE 4). The 75 and 125 MHz clocks share a rising
edge every 40 ns, but the design still treats them as unrelated. The link
clocks are frequency-locked to the core clock through the chips, with an
unknown phase.

Links 0 and 2 use ECLK0 and divider L0 or R0, links 1 and 3 use ECLK1 and
divider L1 or R1. The forwarded clock is centre-aligned, so the data inputs
use the ECLK_CENTERED static delay of DELAYG. The I/O ring run checks that
each forwarded clock reaches its edge clock through the dedicated PCLK
route and that the oscillator reaches the PLL without fabric routing.

Resets
------

Each domain reset is asserted asynchronously and released on the third
edge of its own clock after every source has gone. A soft reset request is
a one-cycle pulse in the core domain and holds its reset for 16 core
cycles. The request stretchers are reset only by the board reset, so a core
soft reset cannot cut its own request short.

==============  =============  ===================================================  ============================================
reset           clock          asserted by                                          released
==============  =============  ===================================================  ============================================
core_reset      clk_core       rst_n low, PLL not locked, core soft request         3 core edges after the last source
eth_tx_reset    clk_eth_tx     rst_n low, PLL not locked, eth_tx soft request       3 eth_tx edges after the last source
eth_rx_reset    clk_eth_rx     rst_n low, PLL not locked, eth_rx soft request       3 eth_rx edges after the last source
link hold k     clk_core       core reset copy, link reset request,                 once the link clock has run 16 cycles under
                               CONTROL.enable 0, take-down of the link              it and no source is left
link reset k    link k         link hold k                                          2 link edges after the hold falls
capture k       clk_core       core reset copy, link reset request, start of a      the start-up sequence below
                               link hold from the running state
==============  =============  ===================================================  ============================================

The link reset request is bit 4 + k of the system CONTROL register, and
CONTROL.enable is the link's own register (``regs/link.rst``). eth_rx_reset
is released only on edges of ``rgmii_rxc``, so it stays asserted until the
PHY sends a receive clock. The divide-by-three phase of the time base is
never reset, so sync_out keeps running through every reset, and trig_out is
held low while the time base's copy of core_reset is asserted. A core reset
issues a counter clear on all four chips. ``phy_reset_n`` is low during the
board reset and for 10 ms (750,000 core cycles) after it. The soft resets
do not reach it.

Core reset copies
~~~~~~~~~~~~~~~~~

core_reset drives nothing but 30 registered copies of itself
(``tt_reset_copy``), and every unit of the core domain is reset by its own
copy. A copy is set asynchronously together with core_reset and released
on the next core edge after core_reset falls. Every unit therefore leaves
the reset on the fourth core edge after the last source, and all units on
the same edge. Each copy is kept as a separate cell through synthesis, so
the placer puts it near its loads and the core reset no longer crosses the
die from one register to every unit. A copy also starts set at
configuration, before its first clock edge.

====================================  ==============================================================
copy                                  units it resets
====================================  ==============================================================
``timebase_reset_copy``               time base (core side) and the counter clear requests of the top
                                      level
``regbus_reset_copy``                 register bus
``sys_regs_reset_copy``               system block
``drift_reset_copy``                  drift tracker and its register block
``lanes[k].receiver_reset_copy``      core side of link receiver k (reader, crossing FIFO read side,
                                      link hold, link register block) and the capture reset of link k
``lanes[k].decoder_reset_copy``       edge decoder k
``lanes[k].calibration_reset_copy``   calibration lane k and its register block
``lanes[k].binner_reset_copy``        drift stage and binner k
``queue.bank[k].reset_copy``          queue bank k and its write port
``queue.drain_reset_copy``            close slot, drain pick and output queue
``queue.register_reset_copy``         queue counters and register block
``eth.crossing_reset_copy``           core side of the eth_tx and eth_rx crossing reset sequencers
``eth.packer_reset_copy``             packer
``eth.control_reset_copy``            command executor
``eth.registers_reset_copy``          packer and MAC register block
====================================  ==============================================================

The capture reset of link k is the OR of the receiver's copy, the link
reset request and the receiver's capture restart. It needs no copy of its
own, because it already enters the capture through the two-flop
``hold_sync`` and drives nothing else.

Ports between reset copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port may accept a transfer while the logic behind it is in reset. All
copies follow core_reset with the same lag, so the two ends of a port on
different copies leave reset on the same edge, as they did when both were
on core_reset. A ready or valid flag that still came from core_reset while
the logic behind it sits on a copy would open one cycle early. Such a flag
must be taken from the copy, which is asserted whenever core_reset is and
one edge longer.

The ports below were checked by reading the RTL. Every one of them has both
ends on copies of core_reset, and no logic of the core domain is left on
core_reset itself. The core and board scenarios of ``make top-resets`` take
each of them through a reset in mid-traffic, except the reference request,
because those scenarios run with the drift tracker off.

=============================================  ==========================  ===============================================
port                                           ends                        held off until both ends are released by
=============================================  ==========================  ===============================================
receiver to decoder (``out_valid``,            receiver, decoder           ``in_ready`` cleared asynchronously by the
``out_ready``), and the binner's look at                                   decoder's copy, the reader's output register
this port for restart items                                                cleared by the receiver's copy
decoder to calibration                         decoder, calibration        ``in_ready`` needs the calibration's running
                                                                           flag, which rises one edge after its copy
calibration to binner                          calibration, binner         ``in_ready`` reset low by the binner's copy
binner to queue bank k (``bank_valid``,        binner, bank k              ``bank_ready`` and the bank's write enable
``bank_ready``)                                                            follow the bank's copy. They followed the
                                                                           queue's ``rst`` input before, which now leaves
                                                                           reset one edge ahead of the bank
drain to bank k (``pop``) and the close slot   drain, bank k               ``pop`` held at 0 by the drain's copy, C
                                                                           invalid until the settle count has run
drain to packer (``out_valid``, ``in_ready``)  drain, packer               output queue emptied by the drain's copy,
                                                                           ``in_ready`` low in reset
packer to data ring, executor to reply ring,   packer, executor, crossing  the ring flags need the sequencer in its run
command ring to executor                       sequencers                  state, which it reaches many cycles after the
                                                                           crossing copy falls
executor to register bus (``req_valid``,       executor, register bus      ``req_ready`` low in reset, ``req_valid``
``req_ready``, ``rsp_valid``)                                              reset low
register bus to every register block           register bus, each block    select and acknowledge reset low on both sides
(``reg_sel``, ``reg_ack``)
counter clear request (``clear_request``,      time base copy on both      ``clear_ready`` low in reset
``clear_ready``)                               ends
reference request (``ref_request``,            drift tracker, time base    both reset low
``ref_sent``)
system block requests (link reset, counter     system block, receivers,    request registers reset low. The soft reset
clear, soft resets)                            clear logic, resets         stretchers run on the board reset
event inputs of every counter                  each source, each block     a block counts only while out of reset, and
                                                                           every block leaves reset on the same edge
=============================================  ==========================  ===============================================

The crossings whose core side now sits on a copy were checked in the same
way. The core side of link k (FIFO read pointer, pointer and status
synchronizers, offset handshake) and the flops ``hold`` and ``hold_link``
are all on the receiver's copy, and ``hold_link`` keeps the link side in
reset until the link clock has run 16 cycles, so both sides of the FIFO
are held together. The Ethernet crossing sequencers see the crossing copy
through their own synchronizer and clear both sides of each ring in order,
as they did with core_reset. The eth_tx and eth_rx reset chains of
``tt_resets`` do not use core_reset and are unchanged.

Link start-up
~~~~~~~~~~~~~

The edge clock is stopped, the divider and the IDDRX2F cells are reset, the
reset is released and the edge clock is restarted, in the order that ECP5
and ECP5-5G High-Speed I/O Interface (Lattice technical note, Generic
High-Speed DDR Interfaces) gives for x2 gearing. The divider and all six
IDDRX2F cells of a link therefore start on the same edge clock edge. The
sequence runs in the core domain, because the link clock is stopped during
it. It starts whenever the capture reset of the table above is asserted,
which holds for at least one core cycle. You restart a link by writing its
bit of the system CONTROL register, or by writing 0 and then 1 to its
CONTROL.enable.

=============================  ====  ========  =======================
core cycles after release      STOP  RST       link
=============================  ====  ========  =======================
while the capture reset holds  1     1         held in reset
0 to 7                         1     1         edge clock stopped
8 to 15                        1     0         resets released
16 to 23                       0     0         edge clock runs
24                             0     0         capture running
=============================  ====  ========  =======================

The release is the second core edge after the capture reset falls. STOP
rises one core cycle before RST when the capture reset is asserted. ALIGNWD
is tied low, because the link receiver finds the frame boundary by CRC
hunting. The capture cell also has a link-domain reset and a clock-present
output of its own, which the top level leaves unconnected. The link
receiver resets its link logic with the link reset of the table above, and
its clock check (specification, Clock check) takes the link down when the
forwarded clock stops.
