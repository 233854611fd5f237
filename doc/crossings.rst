Clock-domain crossings
======================

The design runs on a core clock, two Ethernet transmit clocks, the RGMII
receive clock, and a link clock and an edge clock for each link. Every
register that takes a signal from another clock does so through one of
the structures below. The crossing
list ``constraints/crossings.csv`` names each crossing by instance, with its
clocks, kind, width and bound. ``scripts/crossings.py`` checks the
synthesized netlist against that list and bounds each crossing in the
routed design of every seed.

Clocks
------

The clock names below are the ones that the list and the reports use.
``constraints/crossings_clocks.csv`` ties each name to the cell output or
pin that drives it in the netlist. A flop whose clock comes from anywhere
else fails the check.

=================  ====================================  =========  ============
clock              source                                period     flops
=================  ====================================  =========  ============
``clk_core``       PLL CLKOP from the 25 MHz oscillator  13.333 ns  30,750
``clk_eth_tx``     PLL CLKOS                             8 ns       1,264
``clk_eth_tx_90``  PLL CLKOS2, drives TXC only           8 ns       none
``clk_eth_rx``     ``rgmii_rxc`` pin                     8 ns       1,008
``link0..3``       CLKDIVF of each link's edge clock     8 ns       858 each
``link0..3_edge``  ECLKSYNCB of each forwarded clock     4 ns       IDDRX2F only
=================  ====================================  =========  ============

The flop counts are those of the synthesized netlist at 5f935bf. The two
PLL outputs of 75 and 125 MHz are related, but every path between them is
treated as asynchronous, because nextpnr ignores ``set_false_path`` and the
3:5 ratio leaves edges 2.67 ns apart. The board reset pin ``rst_n`` and the
PLL LOCK output have no clock and appear as ``async``.

How each crossing works
-----------------------

Two-flop synchronizer
  A single bit that changes rarely, or a level that only has to arrive
  eventually, is taken by two flops of the destination clock
  (``tt_link_sync``, ``tt_eth_sync``). The first stage feeds the second
  and nothing else. Examples are the link's ``aligned`` status, the
  core's ``hold`` request into each link, the crossing reset
  sequencer's ``hold``, ``clear``, ``frozen`` and ``cleared``, and the PLL
  LOCK output into the system block.

Toggle synchronizer
  An event flips a source flop, and the destination compares the two
  synchronized samples. Events of one kind are at least six link cycles
  apart on a link, and the Ethernet receiver's events come once per frame,
  well over the three core cycles that its synchronizer needs, so no event
  is lost.

Gray pointer
  A counter that the other side reads is kept in Gray code in a flop of
  its own clock and sent through a two-flop synchronizer, one bit per
  flop. The link FIFO's write and read pointers (10 bits), the link's
  clock check count ``pace_gray`` (4 bits) and the Ethernet rings' counts
  (5 bits for the data ring, 3 bits for the reply and command rings) work
  this way.

Handshake and hold-stable bus
  A word is loaded into a holding register together with a request
  toggle. The destination takes the word when it sees the synchronized
  request change and returns an acknowledge toggle, and the source loads
  no new word until it sees that acknowledge. The word has therefore been
  stable for at least two destination cycles when it is captured. The
  link offset (8 bits) and the Ethernet settings (208 bits to ``eth_tx``,
  96 bits to ``eth_rx``) cross this way.

Dual-clock memory
  The link FIFO (two EBR per link), the packet buffer (16 EBR), the reply
  buffer (2 EBR) and the command buffer (one EBR) are written on one clock
  and read on the other. Data is written no later than the cycle in which
  the write pointer moves, and the reader sees the pointer two destination
  edges later at the earliest, so a word is never read before it is
  written.

Reset synchronizer
  Each domain reset is asserted asynchronously and released through a
  chain of flops of its own clock (``tt_reset_sync``, three stages). The
  ``eth_tx`` and ``eth_rx`` chains are set by the board reset or by a
  stretched request flop of the core, through one LUT. The link reset
  ``link_rst_pipe`` (two stages) is set by the core's ``hold`` flop.
  Inside the core clock, every unit takes core_reset through a registered
  copy of its own (``tt_reset_copy``, one flop set with core_reset and
  released one core edge after it). The copies are not crossings. The
  core side of link k takes its reset from ``lanes[k].receiver_reset_copy``,
  which also sets ``hold`` and ``hold_link``, and the core side of the
  Ethernet crossing sequencers from ``eth.crossing_reset_copy``.

Clock start-up control
  While a link is held, ``edge_stop`` stops its edge clock and, one core
  cycle later, ``divider_reset`` resets the CLKDIVF and the six IDDRX2F
  cells. On release the reset falls at step 7 of the start-up count and
  the edge clock restarts at step 15, so the divider and the capture cells
  leave reset while no edge clock runs.

PLL lock status
  Bit 0 of the system block's STATUS register reads the PLL LOCK output
  through a two-flop synchronizer of the core clock (``lock_meta`` and
  ``lock_seen`` in ``tt_sys_regs``), so it shows LOCK as it was two core
  cycles before the read. The two flops have no reset and keep following
  LOCK while the core is held in reset. The system block leaves reset four
  core cycles after LOCK rises (three for core_reset, one for its copy),
  and a fall of LOCK resets it at once, so every STATUS read that is
  answered returns 1 in this bit.

Bounds
------

Each kind has one bound, derived as follows.

=========================  ==========================================  ==================
kind                       figure                                      bound
=========================  ==========================================  ==================
Gray pointer               skew, the latest arrival of any bit less    shorter period of
                           the earliest arrival of any bit             the two clocks,
                                                                       8 ns
two-flop, toggle and       latest arrival at the first stage           one destination
handshake synchronizers                                                period
hold-stable bus            latest arrival at the capture register      one destination
                                                                       period
reset from a clocked flop  latest arrival at the chain's LSR pins      one destination
                                                                       period
clock start-up control     latest arrival at STOP, CLKDIVF RST and     8 core cycles,
                           the IDDRX2F resets                          106.67 ns
=========================  ==========================================  ==================

A Gray bus must not show two bits in flight at once. A pointer steps at
most once per source cycle, which is 8 ns or more for every Gray bus here,
so a skew below 8 ns keeps successive steps apart at the destination. The
hold-stable bus is captured at least two destination edges after its
request leaves the source, so a bound of one destination period leaves at
least one more period of margin. The start-up bound is the spacing between the release
of the divider reset and the restart of the edge clock. A crossing from
``async`` and a dual-clock memory have no routed figure.

An arrival runs from the launching flop's clock pin to the first-stage
pin. It is the clock-to-output delay plus every routed wire and logic
delay plus the setup time of that pin, from the SDF that nextpnr writes
for the routed design. The latest arrival uses the slow corner and the
earliest the fast corner, so the skew holds over both. Clock insertion
delay is left out, because the two clocks of a crossing have no phase
relation.

What the check requires
-----------------------

Every register input in the synthesized netlist is traced back through
LUT4 and CCU2C cells to the flops, memory ports, pins and PLL outputs that
drive it. An arc whose launching clock differs from the input's own clock
is a crossing. The inputs covered are the flops' DI, CE and LSR, every EBR
port, the IDDR and ODDR cells, and the STOP and RST inputs of ECLKSYNCB
and CLKDIVF. The data inputs of IDDR cells that a package pin drives are
interface timing and are not crossings.

Each arc must match exactly one row of the list by its clocks, its
launching register and its first-stage register. Register patterns use
``*`` and match any name of the flop's output net, and ``{k}`` expands a
row into the four links. The following rules then apply.

=======================  ========================================================
kind                     rule
=======================  ========================================================
any                      the number of first-stage registers found equals the
                         width in the list, and no listed row is missing
two-flop, toggle,        the arc enters the DI pin straight from the launching
handshake, Gray          flop, the first stage has no clock enable, and it
                         drives exactly one input, the DI of a second flop of
                         the same clock with no clock enable
Gray                     two or more bits, bound at most the shorter period
hold-stable bus          the arc enters the DI pin straight from the holding
                         register, and the clock enable of every capture
                         register is driven by the second stage of the named
                         handshake
reset synchronizer       the arc enters the LSR pin of flops in asynchronous
                         mode that form one shift chain of two or more stages
                         with a constant at its head. Logic is allowed before
                         the chain only where the list says so
clock start-up control   a bound is given
dual-clock memory        every EBR with two different port clocks is listed,
                         with the Gray pointer that orders it
quasi-static             only with a written reason, reported as waived
=======================  ========================================================

Logic between a launching flop and a first stage fails the check unless
the row says ``allowed``. Only the reset rows say so. No row of the list
is waived.

In the routed design the check also compares, for every clock pair that
nextpnr times, the largest arrival over the listed crossings with
nextpnr's own "Max delay" line of that pair. They must agree within
0.006 ns. A larger figure from nextpnr would mean a crossing path that the
list does not bound. The reloaded design must keep every routed arc,
because nextpnr estimates the delay of an unrouted arc.

Running the check
-----------------

==========================  ================================================
command                     what it does
==========================  ================================================
``make crossings-netlist``  checks ``$(BUILD)/flow/tt_top.json`` after
                            ``synth-pack`` (CI)
``make crossings-planted``  synthesizes ``tests/cases/crossings/planted.v``
                            with and without its five planted faults and
                            requires exactly the 11 failure lines of
                            ``planted_expected.txt`` (CI)
``make crossings-routed``   bounds every crossing in the seeds of
                            ``make pnr`` and writes ``crossings.md`` in each
                            seed folder and over all seeds
==========================  ================================================

You can also run the script by hand::

    scripts/crossings.py netlist build/flow/tt_top.json
    scripts/crossings.py routed build/flow/tt_top.json --seeds build/flow/pnr/seed1 build/flow/pnr/seed2

The routed form reloads each ``routed.json`` in nextpnr, about two minutes
per seed side by side, and needs the seed's ``nextpnr.log``. The netlist
must be the one that the seeds were placed from, because the routed design
is matched by cell name. Each seed folder gets ``crossings.sdf``,
``crossings.md`` and ``crossings.json``, whose ``ok`` field tells whether
that seed passed. The script exits with 1 on any failure, on a missing
file and on a line it cannot parse.

When you add a crossing, add its row to ``constraints/crossings.csv``.

==================  ===========================================================
column              meaning
==================  ===========================================================
crossing            short name, used by ``guard``
instance            the synchronizer or capture instance, as reported
source_clock        clock name or ``async``
destination_clock   clock name
kind                ``two-flop``, ``toggle``, ``gray``, ``handshake``, ``bus``,
                    ``reset``, ``clock-control``, ``ram`` or ``quasi-static``
width               number of first-stage registers, or of memory blocks
bound_ns            bound of the routed figure, empty where there is none
source              pattern of the launching registers
first_stage         pattern of the first-stage registers or memory cells
logic               ``none``, or ``allowed`` for logic ahead of the first stage
guard               the handshake of a bus, or the Gray pointer of a memory
note                reason for a waived row
==================  ===========================================================

Crossings at 31d98ea
--------------------

The table gives the worst figure over the four seeds of the release run at
31d98ea (``runs/pnr-31d98ea.md``), written by the ``--rst`` option of
``scripts/crossings.py``. Every crossing is within its bound on every seed.
The largest Gray skew is 0.89 ns against 8 ns, the largest synchronizer,
handshake or reset arrival 2.28 ns against 8 ns, and the largest
clock-control arrival 3.52 ns against 106.67 ns. The run at 5f935bf, whose
per-seed figures are in ``runs/crossings.md``, gave 0.87 ns and 4.26 ns.
The last row is the waived LOCK status of that release. LOCK has since
been given the two-flop synchronizer ``sys_regs.lock_meta``, which, like
every crossing from ``async``, has no routed figure. The routed check has
not been run on it.

.. list-table::
   :header-rows: 1
   :widths: 9 9 34 18 6 10 10

   * - from
     - to
     - instance
     - kind
     - width
     - bound
     - worst routed
   * - link0
     - clk_core
     - ``lanes[0].receiver.fifo.write_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.89 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.fifo.write_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.59 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.fifo.write_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.60 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.fifo.write_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.66 ns
   * - clk_core
     - link0
     - ``lanes[0].receiver.fifo.read_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.71 ns
   * - clk_core
     - link1
     - ``lanes[1].receiver.fifo.read_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.79 ns
   * - clk_core
     - link2
     - ``lanes[2].receiver.fifo.read_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.65 ns
   * - clk_core
     - link3
     - ``lanes[3].receiver.fifo.read_pointer_sync``
     - Gray pointer
     - 10
     - 8.00 ns
     - 0.52 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.fifo.memory``
     - dual-clock memory
     - 2
     - Gray pointer
     - n/a
   * - link1
     - clk_core
     - ``lanes[1].receiver.fifo.memory``
     - dual-clock memory
     - 2
     - Gray pointer
     - n/a
   * - link2
     - clk_core
     - ``lanes[2].receiver.fifo.memory``
     - dual-clock memory
     - 2
     - Gray pointer
     - n/a
   * - link3
     - clk_core
     - ``lanes[3].receiver.fifo.memory``
     - dual-clock memory
     - 2
     - Gray pointer
     - n/a
   * - link0
     - clk_core
     - ``lanes[0].receiver.pace_sync``
     - Gray pointer
     - 4
     - 8.00 ns
     - 0.56 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.pace_sync``
     - Gray pointer
     - 4
     - 8.00 ns
     - 0.55 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.pace_sync``
     - Gray pointer
     - 4
     - 8.00 ns
     - 0.59 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.pace_sync``
     - Gray pointer
     - 4
     - 8.00 ns
     - 0.44 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.run_done_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.17 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.run_done_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.08 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.run_done_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.17 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.run_done_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.08 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.status_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.84 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.status_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.38 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.status_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.21 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.status_sync``
     - two-flop synchronizer
     - 1
     - 13.33 ns
     - 1.53 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.event_sync``
     - toggle synchronizer
     - 5
     - 13.33 ns
     - 1.36 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.event_sync``
     - toggle synchronizer
     - 5
     - 13.33 ns
     - 1.36 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.event_sync``
     - toggle synchronizer
     - 5
     - 13.33 ns
     - 1.34 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.event_sync``
     - toggle synchronizer
     - 5
     - 13.33 ns
     - 1.36 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.offset_handshake.request_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.17 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.offset_handshake.request_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.17 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.offset_handshake.request_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.28 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.offset_handshake.request_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.09 ns
   * - clk_core
     - link0
     - ``lanes[0].receiver.offset_handshake.acknowledge_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.30 ns
   * - clk_core
     - link1
     - ``lanes[1].receiver.offset_handshake.acknowledge_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.13 ns
   * - clk_core
     - link2
     - ``lanes[2].receiver.offset_handshake.acknowledge_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.29 ns
   * - clk_core
     - link3
     - ``lanes[3].receiver.offset_handshake.acknowledge_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.37 ns
   * - link0
     - clk_core
     - ``lanes[0].receiver.offset_handshake.dst_data``
     - hold-stable bus under a handshake
     - 8
     - 13.33 ns
     - 1.36 ns
   * - link1
     - clk_core
     - ``lanes[1].receiver.offset_handshake.dst_data``
     - hold-stable bus under a handshake
     - 8
     - 13.33 ns
     - 1.45 ns
   * - link2
     - clk_core
     - ``lanes[2].receiver.offset_handshake.dst_data``
     - hold-stable bus under a handshake
     - 8
     - 13.33 ns
     - 1.32 ns
   * - link3
     - clk_core
     - ``lanes[3].receiver.offset_handshake.dst_data``
     - hold-stable bus under a handshake
     - 8
     - 13.33 ns
     - 1.36 ns
   * - clk_core
     - link0
     - ``lanes[0].receiver.hold_meta``
     - two-flop synchronizer
     - 1
     - 8.00 ns
     - 1.91 ns
   * - clk_core
     - link1
     - ``lanes[1].receiver.hold_meta``
     - two-flop synchronizer
     - 1
     - 8.00 ns
     - 1.59 ns
   * - clk_core
     - link2
     - ``lanes[2].receiver.hold_meta``
     - two-flop synchronizer
     - 1
     - 8.00 ns
     - 1.61 ns
   * - clk_core
     - link3
     - ``lanes[3].receiver.hold_meta``
     - two-flop synchronizer
     - 1
     - 8.00 ns
     - 1.99 ns
   * - clk_core
     - link0
     - ``lanes[0].receiver.link_rst_pipe``
     - reset synchronizer
     - 2
     - 8.00 ns
     - 2.19 ns
   * - clk_core
     - link1
     - ``lanes[1].receiver.link_rst_pipe``
     - reset synchronizer
     - 2
     - 8.00 ns
     - 2.26 ns
   * - clk_core
     - link2
     - ``lanes[2].receiver.link_rst_pipe``
     - reset synchronizer
     - 2
     - 8.00 ns
     - 2.27 ns
   * - clk_core
     - link3
     - ``lanes[3].receiver.link_rst_pipe``
     - reset synchronizer
     - 2
     - 8.00 ns
     - 2.09 ns
   * - clk_core
     - link0_edge
     - ``lanes[0].capture.edge_sync``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.45 ns
   * - clk_core
     - link1_edge
     - ``lanes[1].capture.edge_sync``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.77 ns
   * - clk_core
     - link2_edge
     - ``lanes[2].capture.edge_sync``
     - clock start-up control
     - 1
     - 106.67 ns
     - 3.52 ns
   * - clk_core
     - link3_edge
     - ``lanes[3].capture.edge_sync``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.88 ns
   * - clk_core
     - link0_edge
     - ``lanes[0].capture.divider``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.34 ns
   * - clk_core
     - link1_edge
     - ``lanes[1].capture.divider``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.97 ns
   * - clk_core
     - link2_edge
     - ``lanes[2].capture.divider``
     - clock start-up control
     - 1
     - 106.67 ns
     - 2.40 ns
   * - clk_core
     - link3_edge
     - ``lanes[3].capture.divider``
     - clock start-up control
     - 1
     - 106.67 ns
     - 3.49 ns
   * - clk_core
     - link0
     - ``lanes[0].capture.data_pair.capture``
     - clock start-up control
     - 6
     - 106.67 ns
     - 2.37 ns
   * - clk_core
     - link1
     - ``lanes[1].capture.data_pair.capture``
     - clock start-up control
     - 6
     - 106.67 ns
     - 3.19 ns
   * - clk_core
     - link2
     - ``lanes[2].capture.data_pair.capture``
     - clock start-up control
     - 6
     - 106.67 ns
     - 2.29 ns
   * - clk_core
     - link3
     - ``lanes[3].capture.data_pair.capture``
     - clock start-up control
     - 6
     - 106.67 ns
     - 2.03 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.tx_settings.request_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.31 ns
   * - clk_eth_tx
     - clk_core
     - ``eth.tx_settings.ack_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.09 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.tx_settings.out_data``
     - hold-stable bus under a handshake
     - 208
     - 8.00 ns
     - 1.76 ns
   * - clk_core
     - clk_eth_rx
     - ``eth.rx_settings.request_sync``
     - handshake toggle
     - 1
     - 8.00 ns
     - 1.28 ns
   * - clk_eth_rx
     - clk_core
     - ``eth.rx_settings.ack_sync``
     - handshake toggle
     - 1
     - 13.33 ns
     - 1.75 ns
   * - clk_core
     - clk_eth_rx
     - ``eth.rx_settings.out_data``
     - hold-stable bus under a handshake
     - 96
     - 8.00 ns
     - 1.64 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.data_ring.read_sync``
     - Gray pointer
     - 5
     - 8.00 ns
     - 0.45 ns
   * - clk_eth_tx
     - clk_core
     - ``eth.data_ring.write_sync``
     - Gray pointer
     - 5
     - 8.00 ns
     - 0.57 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.packet_buffer``
     - dual-clock memory
     - 16
     - Gray pointer
     - n/a
   * - clk_core
     - clk_eth_tx
     - ``eth.reply_ring.read_sync``
     - Gray pointer
     - 3
     - 8.00 ns
     - 0.49 ns
   * - clk_eth_tx
     - clk_core
     - ``eth.reply_ring.write_sync``
     - Gray pointer
     - 3
     - 8.00 ns
     - 0.40 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.reply_buffer``
     - dual-clock memory
     - 2
     - Gray pointer
     - n/a
   * - clk_eth_rx
     - clk_core
     - ``eth.command_ring.read_sync``
     - Gray pointer
     - 3
     - 8.00 ns
     - 0.51 ns
   * - clk_core
     - clk_eth_rx
     - ``eth.command_ring.write_sync``
     - Gray pointer
     - 3
     - 8.00 ns
     - 0.52 ns
   * - clk_eth_rx
     - clk_core
     - ``eth.command_buffer``
     - dual-clock memory
     - 1
     - Gray pointer
     - n/a
   * - clk_eth_rx
     - clk_core
     - ``eth.rx_event_sync.toggle_sync``
     - toggle synchronizer
     - 5
     - 13.33 ns
     - 1.41 ns
   * - clk_eth_tx
     - clk_core
     - ``eth.tx_reset.core_sync``
     - two-flop synchronizer
     - 3
     - 13.33 ns
     - 1.37 ns
   * - clk_core
     - clk_eth_tx
     - ``eth.tx_reset.far_sync``
     - two-flop synchronizer
     - 2
     - 8.00 ns
     - 1.28 ns
   * - clk_eth_rx
     - clk_core
     - ``eth.rx_reset.core_sync``
     - two-flop synchronizer
     - 3
     - 13.33 ns
     - 2.33 ns
   * - clk_core
     - clk_eth_rx
     - ``eth.rx_reset.far_sync``
     - two-flop synchronizer
     - 2
     - 8.00 ns
     - 1.96 ns
   * - async
     - clk_core
     - ``resets.board_sync``
     - reset synchronizer
     - 3
     - asynchronous
     - n/a
   * - async
     - clk_core
     - ``resets.core_sync``
     - reset synchronizer
     - 3
     - asynchronous
     - n/a
   * - async
     - clk_eth_tx
     - ``resets.tx_sync``
     - reset synchronizer
     - 3
     - asynchronous
     - n/a
   * - clk_core
     - clk_eth_tx
     - ``resets.tx_sync``
     - reset synchronizer
     - 3
     - 8.00 ns
     - 2.28 ns
   * - async
     - clk_eth_rx
     - ``resets.rx_sync``
     - reset synchronizer
     - 3
     - asynchronous
     - n/a
   * - clk_core
     - clk_eth_rx
     - ``resets.rx_sync``
     - reset synchronizer
     - 3
     - 8.00 ns
     - 2.26 ns
   * - async
     - clk_core
     - ``sys_regs.reg_rdata``
     - quasi-static status, waived
     - 1
     - waived
     - n/a


What the check does not cover
-----------------------------

* The EBR's own write-to-read timing across its two clocks is not timed by
  nextpnr. The ordering of a dual-clock memory rests on its Gray pointer.
* Hold and minimum delays are not checked, except in the Gray skew.
* The STOP and RST inputs of the clock cells are not timed by nextpnr, so
  their figures are not compared with nextpnr's.
* Paths from ``rst_n`` and LOCK, the reset assertions and the LOCK
  synchronizer, have no figure, because they are asynchronous by design.
* The check reads the netlist, not the RTL. Yosys merges the link's
  ``hold_link`` flop into ``hold`` and renames the ``eth_tx`` and ``eth_rx``
  request flops of ``tt_resets``, so those rows match the merged flop and
  any core flop of ``resets``.
* The bound of a toggle synchronizer does not show that events are far
  enough apart. That spacing is a property of the RTL and is covered by the
  unit and top-level tests.
