Specification
=============

The time-tag unit receives four front-end links, one per front-end chip
with eight detector channels each, and sends one slot-ordered stream of
calibrated 32-bit time tags to the host over UDP. The device is an
LFE5U-85F, speed grade 7, CABGA554.

Each link has its own lane through the core: a link receiver, an edge
decoder, a calibration unit for its eight channels and a timeslot binner,
which writes one bank of the calendar queue. The drift tracker, the queue
drain, the tag packer with its MAC and the register bus are shared. Each
link is received in its own 125 MHz domain. Everything from the crossing
FIFOs to the packer runs in the 75 MHz core domain, and the MAC runs at
125 MHz.

The pins, frames, records, packets and registers are defined in
``interface.rst``, and the streams between the units and their shared
arithmetic in ``microarchitecture.rst``. This document gives the behaviour
and derives the sizes. Where the RTL differs from it, the difference is
marked in the text and listed in `State of the RTL`_. The specification
is the target in every case.

Units
-----

========================  =======  ===========================  =====================================
unit                      count    clock                        latency
========================  =======  ===========================  =====================================
link capture and          4        link k (125 MHz), core       about 9 link cycles and 7 core
receiver                                                        cycles from the last bit of a frame
                                                                to the lane (read from the RTL, not
                                                                measured)
edge decoder              4        core                         8 cycles (``decoder-smoke``)
calibration               4        core                         9 cycles for a photon or ref item,
                                                                6 for a token (read from the RTL)
drift stage and binner    4        core                         5 cycles from the item that makes a
                                                                tag due, with the dead-time stage
                                                                (4 in the release 1.0 RTL, read
                                                                from the RTL)
calendar queue and        1        core                         8 cycles from the write to
drain                                                           ``out_valid`` for a tag already at or
                                                                below C in an empty bank
                                                                (``drain_protocol.rst``)
drift tracker             1        core                         none in the data path
tag packer                1        core                         until the packet closes
MAC                       1        eth_tx, eth_rx (125 MHz)     not measured
register bus              1        core                         n + 5 cycles from the request to the
                                                                response for a block that
                                                                acknowledges n cycles after its
                                                                select, 6 for the system block
                                                                (``regbus-smoke``)
========================  =======  ===========================  =====================================

A latency marked "read from the RTL" was counted from the source and is
not measured by any registered test. The calibration and binner figures
were also checked in a one-off simulation of a single item.

Time base
---------

Every chip and the FPGA count time in slots of 4 ns, one period of the
chip's 250 MHz sampler clock. The FPGA makes the 25 MHz reference on each
chip's sync pair from the core clock with a divide-by-three phase counter
(``ref_phase`` 0, 1, 2), which is never reset after configuration. The
reference rises at the start of every phase-0 cycle with a 50 % duty
cycle, so the core knows the phase of every reference edge. Each chip
locks its sampler clock to the reference at 10 slots per reference
period. The link clocks are therefore frequency-locked to the core clock,
with an unknown and slowly wandering phase.

The core holds a 48-bit slot counter S, the slot count of the reference
period under way. S advances by 10 in each phase-2 cycle, so the new value
is seen from the next phase-0 cycle. S wraps after about 13 days, and every
comparison of two slot numbers in the design is made on their 48-bit
difference, so the wrap is harmless. The time base exports ``ref_phase``
with S, so every unit that acts on the reference knows its phase.

Trigger commands
~~~~~~~~~~~~~~~~

The reference-trigger pair of a chip carries two commands, told apart by
the length of the pulse. The chip acts at the falling edge.

==================  ===================================  ==========================================
command             pulse                                chip action
==================  ===================================  ==========================================
reference request   1 core cycle high, in a phase-0      sends 8 reference frames, channels 0 to 7,
                    cycle                                with its count at the request
counter clear       8 core cycles high, rising in the    clears its count at the next rising
                    second half of a phase-2 cycle and   reference edge, drops every hit it still
                    falling in the second half of a      holds and sends a restart frame first
                    phase-1 cycle
==================  ===================================  ==========================================

A chip reads a pulse shorter than 4 core cycles (53.3 ns) as a reference
request. The falling edge of a clear lies 20 ns from both neighbouring
reference edges, so every chip whose input delay varies by less than
±20 ns clears at the same reference edge. A reference request that meets
a pending or running clear is held until the clear edge, the rising
reference edge after the clear pulse, and goes out at the phase-0 cycle
one reference period after that edge. Its falling edge then reaches every
chip after the chip's count has restarted, also with the ±20 ns spread of
input delays, so the reference frames carry counts of the new time base.

Counter clears
~~~~~~~~~~~~~~

A global clear clears every chip and S at one reference edge, so S = 0
during the first reference period after it. The core issues a global clear
after every core reset and when you set the clear bit of the system
control register.

A link clear clears one chip alone. S is not cleared. The core stores the
value of S at that chip's clear edge as the link's offset, and the
extension below uses it. The core issues a link clear every time a link
locks, because a chip whose sampler clock stopped returns with a count
that is behind by the length of the stop. The link clear waits while the
restart frame of the chip's latest clear can still arrive, which is until
that frame has reached the lane or the restart limit below has passed. It
is dropped when the lane takes a restart frame after the lock, because
the chip then has a count that the lane knows. A pending global clear goes
before the link clears unless a relocked lane holds it (below), and link
clears of several chips run one after the other in chip order.

Clear requests reach the time base through a valid/ready handshake and are
served one at a time. The clear edge comes 1.5 core cycles (20 ns) after
the falling edge of the clear pulse.

After a clear the chip sends a restart frame (an idle frame with the
reference flag set, count 0) before anything else. The lane discards every
item from the clear to the restart frame, and the restart item flushes the
lane's binner. After a link reset the lane also discards every item until
a restart frame arrives, normally that of the link clear that follows the
relock. A link that is not locked passes no item to its lane.

A chip's frames may lag S - offset by up to 40 us, the liveness limit of
the close slot and twice the 20 us skew of the requirements. Its restart
frame then reaches the pins up to 40 us after the clear edge. The frame
leaves within one frame period of the edge, and the link and the crossing
add less than 0.2 us, so the restart limit is 42 us (3,150 core cycles).
While a lagging chip works through a clear, the restart frames of earlier
clears can still be on their way, and a restart frame does not say which
clear it answers. The chip answers every clear, also one that finds its
link down, hunting or relocking, and its frames arrive in order. The lane
therefore counts every clear of its chip whose restart frame can still
arrive, and every restart frame that reaches the lane takes one from the
count. A restart frame that meets a count of 2 or more is dropped, and the
one that meets 0 or 1 is the latest clear's and ends the wait. The count
holds up to 511, more than the 263 clears (one per 12 core cycles) that
fit in the restart limit. A restart frame lost while the link is down or
hunting, or dropped by a link reset, leaves the count too high, so the
lane waits longer but never ends its wait at an earlier clear's frame.
The count is cleared at the restart limit of the latest clear. A core
reset sets it to 511, because the restart frames of clears before the
reset can still arrive. After a core reset no lane ends its wait before
the restart limit of the global clear that the reset issues, and each link
joins through its link clear.

The count is exact while every clear in it found the lane locked with no
link reset since. A locked lane that still waits with a count that is not
exact holds back global clears until its count is exact again, which is
at most the restart limit after its lock. Its link clear then goes out
and ends the wait, so a host that clears often cannot keep a relocked link
out of the stream. A global clear held this way goes out up to 42 us after
its request. The link goes down when the lane still waits at the restart
limit of the latest clear with an exact count that still expects a
restart frame, and when a restart frame arrives while the lane is not
waiting. A lagging chip keeps sending idle
frames of its old count until its restart frame, so its watermark stays
fresh and the stale rule below does not fire.

What a clear loses
~~~~~~~~~~~~~~~~~~

A hit of the old time base that is still on its way at a global clear
never reaches the new stream. It is lost at one of these places.

=======  ===================================================  =====================
place    hits lost                                            counted in
=======  ===================================================  =====================
chip     hits and references that it holds at its clear       not counted
         edge
lane     items that reach the link's reader from the clear    link DROPS
         pulse to the restart frame
binner   tags that it holds when the restart item arrives     queue RESTART_DROPS
binner   tags that the dead-time rule suppresses              binner SUPPRESSED_c
binner   tags that find their offset FIFO full                queue BINNER_FULL
queue    entries in the banks at the clear, writes presented  queue FLUSHED
         during the flush, and every write from the flush
         until the lane's restart item
queue    the one to five entries already past the banks       not counted
=======  ===================================================  =====================

The decoder and calibration of a lane still hold items of the old time
base at the clear. They reach the binner after the flush, and with them the
binner can release tags before the restart item arrives. The binner
therefore flags every write from the flush until the restart item of the
clear has passed it, and the bank drops each flagged write and counts it
as flushed. A restart item of an earlier clear that had already left the
link reader at the clear does not end the wait. While its writes are
flagged the link is not live, so its marks of the old time base never
count toward C.

The tags that the drain sent before the clear go out in the old stream,
and they are the lowest tags of the old time base. If a tag of slot s went
out, every tag of a lower slot went out too, except those lost to a fault.
None of them lies above S - 5,750 at the clear, and every tag more than
25,000 slots (100 us) below S at the clear has gone out, as the latency
limit requires. A frame that a chip sends after its restart frame loses
nothing to the clear.

A link clear loses the same at its own link, at the chip, the lane and the
binner, but the banks keep their entries and the stream goes on.

Coarse extension
~~~~~~~~~~~~~~~~

Each item's 20-bit coarse count c20 is extended against S with the
formula of ``microarchitecture.rst``, which gives the value nearest to
S - offset within ±2^19 slots (±2.1 ms). The chips are frequency-locked
and their counts stay within a few microseconds of S - offset, so the
extension is always unambiguous and never depends on which links are up.

Front-end link
--------------

Chip behaviour
~~~~~~~~~~~~~~

The chip sends one 160-bit frame per 53.33 ns frame period on six data
pairs at 500 Mb/s with a forwarded, centre-aligned 250 MHz clock. The frame
layout is in ``interface.rst``. The link always runs full. The forwarded
clock is the sampler clock, so the chip counts one slot per forwarded clock
period, and a chip whose sampler clock stops falls behind by exactly the
periods that its forwarded clock misses.

* A hit is eligible for sending once the chip's count has passed its own
  count by 4 slots.
* In each frame period the chip sends, in this order of preference, a
  pending restart frame, the oldest eligible hit or reference frame, or an
  idle frame.
* An idle frame carries the chip's current count less 4, and not less
  than 0 after a clear. No later frame of the link can carry a smaller
  count, so every frame bounds all later ones, and consecutive idle frames
  advance by 13 or 14 slots.
* Frames leave in non-decreasing count order.

Frame check and CRC
~~~~~~~~~~~~~~~~~~~

The CRC-8 uses polynomial 0x1D with initial value 0xFF. An idle frame
holds 128 zero bits, so with a zero initial value a window shifted into
the sample word is again a codeword. The model's test
``test_idle_stream_passes_at_one_offset`` (``model-unit``) counts the
offsets at which 8 consecutive windows of an all-idle stream pass.

==========================  ===================  ===================
polynomial, initial value   counts near 1,000    counts near 400,000
==========================  ===================  ===================
0x1D, 0xFF                  1 (the true offset)  1
0x07, 0x00                  138                  130
0x07, 0xFF                  2 (0 and 127)        2
==========================  ===================  ===================

The result for 0x1D and 0xFF depends on the count. A window 132 bits late
holds the previous frame's low count bits and CRC followed by 132 bits of
the next frame, so its syndrome depends only on bits 19:16 of the two
counts. While coarse[19:16] = 0xA (counts 0xA0000 to 0xAFFFF, 262 us in
every 4.19 ms) the stream also passes at offset 132. Such a window reads as
a hit frame with count 0, which a lock on 8 good frames alone would take.
This was found with the model's ``passing_offsets`` for all 16 values of
coarse[19:16], which no registered test repeats yet. The lock rules of the
next section close it, and the ``top-false-lock``
scenario, whose chips start in the 0xA region, matches the model tag for
tag (``runs/top-scenarios.md``).

Hunting and lock
~~~~~~~~~~~~~~~~

The receiver finds the frame boundary by hunting over the 160 bit offsets.
A frame is good when its CRC is good and its count passes the count rules.

* The count never decreases.
* An idle frame that follows an idle frame advances by 13 or 14 slots.
* A count may exceed the count of the link's last accepted idle frame by
  at most 14 slots per frame period since that frame. A frame that breaks
  this bound is dropped and counted as a coarse error.
  A restart frame carries the count at the clear edge but can leave up to
  one frame period after it, so it starts the counts again without setting
  the bound, and the bound starts from the next idle frame.

While hunting, a bad frame slips the offset by one bit. The receiver locks
after 8 consecutive good frames at one offset that include two
consecutive idle frames advancing by 13 or 14 slots. A real link repeats
one count in at most 16 frames (8 reference frames and 8 hits), so while
hunting a 17th good frame with the same count also slips the offset. A
false window reads the same count in every frame, so the hunt never rests
on the false offset 132 while coarse[19:16] = 0xA. A link at its full hit
rate carries no idle frames, so its lock waits at the true offset for the
end of the peak, at most 20 us.

After lock a bad frame is dropped and counted as a CRC or coarse error.
The link goes down when any of these happens:

* 4 bad frames among the last 16 (a CRC burst is caught after 213 ns),
* a watermark that has not advanced for 1 us,
* the link clock slips by 2 or more cycles against the core clock (see
  `Clock check`_),
* a reference item whose count is off the link's learned gap to S (see
  `Slot check`_),
* a restart frame that is missing at the restart limit, or one that no
  clear asked for (see `Counter clears`_).

Every link that goes down is reset by the core (see `Resets`_). The reset
drops the contents of the crossing FIFO, restarts the capture cells and
starts a new hunt, and the link gets a link clear and a new offset when it
locks again. ``link-smoke`` checks the forward bound, the reset and relock
after each of these causes, and the time from a clock stop to the link
going down.

A full hunt over 160 offsets takes at most 160 × 8 frames × 53.3 ns =
68 us, and at most 20 us more when a peak hides the idle frames.
``unit-crc-hunt`` hunts an all-idle link from every start offset, inside
and outside coarse[19:16] = 0xA, within that bound. A link realigns after
the link reset (16 link cycles), the hunt, a wait of at most 42 us for the
restart frame of an earlier clear, the link clear and its restart frame,
which together take at most 88 + 42 + 43 = 173 us, well inside the 1 ms
limit.

The bound on forward steps is needed because a corrupted frame passes the
CRC by chance about once in 256 corrupted frames (``test_chance_pass_burst``
in ``model-unit``). Most such frames keep a valid count, but some carry a
count thousands of slots ahead, which the non-decreasing rule cannot catch.
Idle frames advance by at most 14 slots per period and hits are never newer
than the idle frames around them, so the bound passes every real frame.

Clock check
~~~~~~~~~~~

The link clock runs at 125 MHz, one cycle per two slots, and it is
frequency-locked to the core clock with exactly 5 link cycles in every 3
core cycles. The receiver counts link cycles in a free-running Gray-coded
counter, which the core reads through a two-flop synchronizer. From the
first window of three core cycles that ends after a link reset, the core
adds the cycles read in each window and subtracts 5 at its end. A reading
can miss the one link cycle whose edge lies at the sampling instant, so
the sum stays within ±1 while the phase of the link clock against the core
clock wanders by less than ±3.5 ns, which holds for a chip locked to its
reference. When the sum reaches ±2 at the end of a window, the link goes
down and STATUS.clock lost is set until the link reset ends.

A sampler stop of n periods takes n/2 link cycles, rounded up or down by
the divider, and the chip's count falls n slots behind. Every stop of 6 or
more sampler periods (24 ns, 6 slots) takes at least 3 link cycles and is
always caught, so a 100 ns stop (25 slots) is caught. A stop of 1 to 5
periods can take 2 link cycles or fewer, which is caught only when the sum
already stood at the far end of its ±1 band. Such a slip cannot be told
reliably from the uncertainty of the readings, because that would need the
phase of the link clock against the core clock to better than one link
cycle, which a synchronizer does not give. The slot check below catches it
at the link's next reference. A clock that stops for good is caught at the
second window end. ``link-smoke`` requires the link to go down within
150 ns of the stop, for a long stop and for stops of 24 ns and 96 ns.

Slot check
~~~~~~~~~~

The drift tracker's reference requests give the core an event of known
time on every chip. The time base pulses a request in a phase-0 cycle, and
the receiver of that chip stores the low 8 bits of S in the same cycle.
The chip reads its count at the falling edge of the pulse, 10/3 slots after
the reference edge at which S took that value, and every one of its 8
reference frames carries that count. The receiver extends it like any
other count, so each reference item has

::

    coarse = S_request + G
    G      = floor(10/3 + (t_trigger - t_sampler) / 4 ns)

where t_trigger is the delay from the FPGA's trigger output to the chip's
sampling flop and t_sampler is the phase of the chip's sampler edges
against the reference. G is an integer constant of the board and the chip.
The fine time of the reference edge takes no part, because the chip
launches that edge from its own clock, so path drift and the tracker's
drift d never move G. A link clear starts the chip's count at a reference
edge at which the core stores S as the link's offset, exactly as a global
clear does with S = 0, so G is the same after every relock. A sampler stop
of n periods leaves the chip's count n slots behind, and every later
reference item shows G - n until the link clear that follows a relock.

The receiver applies these rules to the reference items that it passes to
its lane while the link is locked.

* The first reference item after a core reset or a global clear sets the
  learned gap G.
* A later reference item whose count less S_request differs from G in its
  low 8 bits takes the link down as a clock loss does (link reset, hunt,
  relock, link clear) and adds one to SLIPS. The other items of that
  request are ignored until the link reset ends.
* If the first reference item after that relock is off G by the same
  amount again, the chip was already slipped when G was learned. G is
  learned again from it, and the link stays up.

Because the trigger, the reference and the sampler clock are locked to one
another, the falling edge of a request keeps its place against the chip's
sampler edges and moves only with the chip's phase wander. G is therefore
exact as long as that edge reaches the chip's sampling flop outside its
setup and hold window widened by the wander. This is a timing requirement
on the trigger path of the board: the distance from
13.33 ns + t_trigger - t_sampler to the nearest multiple of 4 ns must be
larger than the wander plus the window. A chip that violates it reads G and
G + 1 in turn and has its link taken down at the reference that changes,
which SLIPS shows. The testbench's chips are placed at 0.6, 1.7, 2.8 and
3.5 ns with a trigger delay of 0 and at most 250 ps of wander, which leaves
117 ps or more. The phase of the core clock against the slot grid adds
nothing, because the request is always pulsed in phase 0 and S is read in
the same cycle. ``unit-ref-slip`` sweeps 16 sampler phases with the pulse
in each of the three core phases and sees no take-down.

A slip is detected at the first reference item of the chip's next request.
Each chip is pulsed at most INTERVAL (drift tracker registers) after its
previous pulse, and a request that meets the stop itself is not seen by
the chip, so the next request follows within INTERVAL of the slip. Its
frames are eligible 4 slots later and cross the link and the crossing FIFO
in about 1 us, and the link goes down 4 core cycles after the item leaves
the reader. The link therefore goes down no later than INTERVAL + 10 us
after the slip when the request is neither withheld on a busy link nor
held by a clear and the link's frames reach the receiver within 9 us of
their count. A withheld or held request adds its wait, and a chip that
lags adds its lag beyond 9 us.

Two windows take longer, because the check acts only on a request. When
you enable the drift tracker, chip k is first pulsed (1 + k/4) INTERVAL
later, so a slip in that window is caught within (1 + k/4) INTERVAL +
10 us. A new INTERVAL takes effect at each chip's next pulse, so after you
lower it a slip is caught within the old INTERVAL + 10 us. With the drift
tracker disabled no request is sent and nothing is detected, and the
link's tags stay early until the link goes down for another reason or the
first reference after you enable the tracker again.

The tags of the slipped link between the slip and the take-down leave n
slots early and are not counted as lost. The take-down loses what any
link reset loses (see `Resets`_). These slips are not detected:

* a slip before the first reference item after a core reset or a global
  clear, which is learned into G. The link's tags stay early until it
  relocks for another reason, and its first reference after that relock
  takes it down once more before G is learned again,
* a second slip of the same size between a slip take-down and the first
  reference after its relock, which is taken for a wrongly learned G,
* a slip of a multiple of 256 slots (1.02 us), which the clock check
  catches.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

Each link has a 512 × 72 crossing FIFO (2 EBR). A hit or reference frame
crosses as three beats. Idle frames do not cross whole. The first idle
frame after lock, and then every eighth idle frame since the last frame
that crossed, cross as a one-beat watermark token, so on a quiet link the
watermark is never older than 8 frame periods (427 ns). Restart frames
cross as one beat. A frame that finds the FIFO full is dropped and
counted.

The core side extends the count, and every item of every kind moves the
lane's watermark W to its extended count.

Lane
----

Edge decoder
~~~~~~~~~~~~

The decoder takes one 128-bit sample word per cycle and returns four 7-bit
edge positions and ``good``. The regions between edges are found at runs
of 8 equal bits and the ones in each region are counted, following the
bubble correction of "Multi-Channel FPGA Time-to-Digital Converter With
10 ps Bin and 40 ps FWHM" (Portaluppi et al., section II), generalized to
four edges. The exact rule is in ``microarchitecture.rst``. Tokens and
restart items pass with the same 8-cycle latency. A photon whose ``good``
is low is counted as a decode error and leaves the calibration unit as a
token.

A reference item whose ``good`` is low also leaves the calibration unit as
a token. It is counted with the photon decode errors and changes no
drift.

Calibration
~~~~~~~~~~~

Each channel has a 512 × 36 histogram and a 1024 × 18 table of two halves.
The bin and entry index of an edge is ``{edge[1:0], pos[6:0]}``, so each
edge has its own 128-bin segment. A table entry is the midpoint of its
bin's cumulative code density, as an 18-bit fraction of a slot, so the four
edges give four estimates of one time, and the fine time (``phase``, 17
bits) is their mean. The code-density method follows the same paper
(section II), and averaging several edges of one hit to split wide bins is
the wave-union method of "A Low-Power Wave Union TDC Implemented in FPGA"
(Wu et al., section 2.2).

A channel counts N = 2^k good photon hits into its histogram and then asks
for a rebuild. The next G hits are looked up and not counted, and the
halves swap before hit N + G + 1. Swap points are counted in hits, never in
cycles, so the RTL and the model swap at the same hit. One rebuild engine
per lane serves the requests in order. If a rebuild has not finished at its
swap point, the whole lane waits and the wait is counted. Reference hits
are looked up and never counted. k, G, the freeze control and the
read-back are defined in the calibration registers (``interface.rst``).

G is sized for the worst case, in which all eight channels of a lane
request at once and the last one then receives every hit of the lane. It
waits for eight rebuilds of 519 cycles, and it receives at most one hit
every 4 cycles, so G must be at least about 1,032 hits. The reset value of
1,040 never stalls, and ``calibration-smoke`` shows no stall at G = 1,040
and 32 stall cycles at G = 1,024. The calibration registers give the
derivation in full.

Code density gives correct tables only while hit phases are uniform over a
slot, which holds while the photon source is not locked to the sampler
clock. A source locked to the sampler clock will bias the tables, and the
design cannot detect it. Static offsets between chips below one slot are a
board property and are left to the host.

The model's calibration run (``runs/model-calibration.md``, k = 14) gives a
tag precision of 22.2 ps RMS and 49.0 ps FWHM after calibration, against
19.0 ps RMS with ideal tables.

Drift tracker
~~~~~~~~~~~~~

The tracker pulses one chip's reference-trigger output at a programmable
interval per chip, in turn over the chips, with the chips staggered by a
quarter interval. The chip launches a reference edge into its eight
channels from its own clock and flags those frames. A pulse costs its link
8 frame periods (427 ns), so the hardware holds the interval at 64 us or
more. A write below the floor is clamped and counted.

A trigger is withheld while its link carried more than 90 % photon frames
(more than 67 of the 75 frame periods) in the current or the last complete
4 us window, so a peak carries the full hit rate. Each withheld trigger is
counted, and the pulse goes out as soon as the link is below the limit.

Each channel holds a signed drift d in fine units, clamped to
±(2^17 - 1). A reference item with fine time ``phase`` updates its channel::

    e = phase - expected_phase
    d = d + (e - d) / 2^g          (arithmetic shift)

The update takes effect in lane order, from the next item of that lane.
The binner closes its input for two cycles behind each reference item, so
the next item always sees the new d. The model applies the same rule, so
the result never depends on cycle timing. With the tracker disabled, every
d is 0. Reference items never enter the histogram or the output stream.

With references every 64 us and g = 3, the model's calibration run shows
32.4 ps RMS under a 200 ps path drift, against 137.1 ps with the tracker
off (``runs/model-calibration.md``).

Timeslot binner
~~~~~~~~~~~~~~~

The binner subtracts the calibrated phase from the coarse count and adds
the drift, which gives the tag's slot and fine time. Because d stays inside
one slot, the slot lies between coarse - 2 and coarse. One FIFO per slot
offset (0, 1, 2) restores slot order within the lane, and a tag of slot s
is released to its bank once the lane's watermark W reaches s + 2. The bank
watermark B is W - 2, held back to the oldest tag still waiting in the
binner, so B never passes a tag that has not yet been written. Each FIFO
holds 17 tags, and a tag that finds its FIFO full is dropped and counted.
A restart item drops every tag the binner holds, and they are counted.
Both counts are kept in the queue's register block (BINNER_FULL_k and
RESTART_DROPS_k).

Dead-time suppression
~~~~~~~~~~~~~~~~~~~~~

A detector is blind for its recovery time after a detection, so a hit of
the same channel inside that time is an afterpulse or noise. The binner can
drop such hits. You set a dead time D for each channel (DEAD_TIME_c in the
binner registers), and the binner suppresses a photon tag that follows the
channel's last accepted tag by less than D and counts it in
SUPPRESSED_c. D = 0, the reset value, turns the rule off for that channel.
With every D at 0 the stream, the counters and every figure of release 1.0
are unchanged, except that the binner's latency is one cycle longer.

The rule compares the tag's time as the binner forms it, from the slot and
fine offset of the drift stage, after calibration and drift. This is the
time that the record carries, so the host sees the spacing that the rule
used. The time is truncated to the register's unit of 1/16 slot (250 ps),
which keeps the slot bits and the top 4 bits of the 17-bit fine time::

    t  = slot * 16 + fine[16:13]              (1/16 slot, 52 bits)

    suppress = photon and D != 0 and armed and (t - L) < D
    accept   = photon and not suppress
    on accept:  L = t, armed = 1, age = 0

t - L is taken modulo 2^52 as a signed number. That is the 48-bit slot
difference of the time base with the 4 fine bits below it, so the rule
holds across the wrap of S. L is the time of the channel's last accepted
tag. armed says that the channel has one since its state was last cleared
and that the lane's count has not passed two multiples of 2^13 slots since
(see `When the state is cleared`_). A suppressed tag changes none of
them, so the dead time runs from the last accepted hit and a burst of
afterpulses cannot stretch it. The detector's recovery starts at the
detection that the host sees, and a hit exactly D later is the first that
can be real, so it is accepted. A tag accepted while D is 0 still sets L,
so a dead time written later counts from the channel's last tag.

Truncation moves the boundary by up to one unit. A hit less than D - 1
units after L is always suppressed, a hit D units or more after L is
always kept, and between the two the outcome depends on where both times
fall inside their 250 ps units. The model truncates in the same way, so
the outcome is still exact.

Only photon tags take part. A reference item is never suppressed and
starts no dead time, because the chip injects the reference pulse behind
the detector. Tokens, which include photon and reference items whose word
did not decode, are ignored. A restart item clears the state of every
channel.

Order of the tags
^^^^^^^^^^^^^^^^^

The rule takes a channel's tags in the order in which they reach the
binner, which is lane order, and never waits to sort them. The rule is
defined in lane order, and the model applies it in the same order, so the
outcome is exact, but it can differ from the outcome of time order. A tag's
slot lies between coarse - 2 and coarse, and the counts of a lane never
decrease, so a later tag can carry a time up to 3 slots earlier than the
last accepted one, 47 units after truncation. While D is not 0 such a tag
has t - L < 0 and is suppressed, so L never moves back.

When two tags of a channel arrive out of time order and the first to
arrive is accepted, the other is suppressed if D is 48 units or more, where
time order would keep the earlier one and suppress the later. The kept tag
can then be up to 47 units later than the one that time order keeps, and
the end of the dead time moves later by as much, which changes the outcome
of a later hit near that end. In the example D is 400 units, and A and B
lie 20 units apart, close enough for the lane to carry A first.

=====  =======  ==============================  ==============================
hit    t        lane order (P, A, B, X)         time order (P, B, A, X)
=====  =======  ==============================  ==============================
P      0        accepted, L = 0                 accepted, L = 0
A      1,020    accepted (1,020), L = 1,020     suppressed (20)
B      1,000    suppressed (-20)                accepted (1,000), L = 1,000
X      1,410    suppressed (390)                accepted (410)
=====  =======  ==============================  ==============================

With D below 48 units a tag that arrives after L but lies D or more before
it is suppressed too, although time order would keep both. Hits of one
channel arrive out of time order only when they are closer than the errors
of calibration and drift.

When the state is cleared
^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset and a restart item clear the armed flag of every channel. L
itself is not cleared. Every counter clear, global or of one link, ends
in a restart item at the lane, and so does the relock after every link
reset, because the lane discards every item until a restart frame
arrives. The binner's flush at a global clear is not tied to an item in
lane order, so it does not clear the state, and the restart item that
ends every flush does. The items between a flush and its restart item are
judged as usual. A tag among them is suppressed and counted in
SUPPRESSED_c, or it is accepted and then counted in exactly one of three
places: queue FLUSHED when its flagged write reaches the bank, queue
RESTART_DROPS when it is still in an offset FIFO as the restart item
arrives, or queue BINNER_FULL when it finds its FIFO full.

A channel can stay quiet for any time, so the state also ages with the
lane's watermark W. Each channel has an age. Every item counts the
multiples of 2^13 slots (32.8 us) that its count passes beyond W, from
bits 16:13 of the two values, and adds them to the age of every channel.
The age stops at 2. A channel whose age reaches 2 is disarmed and stays
disarmed until its next accepted tag, however many more multiples pass,
so one bit of age beside the armed flag holds the state. The count of a
tag's own item is taken before the tag is judged, and an accepted tag sets
the age of its channel to 0.

Because of the age, L is needed only near the current time. The RTL
stores the low 16 bits of L's slot with its 4 fine bits, 20 bits in all,
and suppresses on the sign of t - D - L modulo 2^20, which is the test
t - L < D made with one subtraction in the rule stage. This gives exactly
the rule above, with t - L modulo 2^52, for the following reasons.

* Counting from bits 16:13 is exact while every step of W is below
  2^16 slots. While a link is locked, an item crosses the FIFO at least
  every 8 frame periods (112 slots). The FIFO drops frames only while the
  lane stops taking items. The longest such stop is a rebuild wait at a
  swap of at most 8 × 519 cycles (55.4 us), and the FIFO covers the first
  9 us of it. Histogram reads during the wait add one rebuild cycle each,
  at most one per 12 bus cycles, so a step stays below 16,000 slots
  (64 us). A corrupted count that passes the CRC leads by at most 14 slots
  per frame period since the link's last idle frame, at most 5,250 slots
  after a 20 us peak. Every other jump of the count, at a clear, a link
  reset or a core reset, comes behind a restart item or with a core reset.
* L was set by an item of count W_L, and its slot is at least W_L - 2.
  While the channel is armed at most one multiple of 2^13 lies above W_L
  and at or below the current count c, so c < W_L + 2^14. A tag's slot is
  at most c, so -3 < t - L < 2^14 + 3 slots. After truncation t - L lies
  between -47 and 2^18 + 47 units, and t - D - L at most 65,535 units
  lower, well inside the ±2^19 units that 20 bits resolve, so the 20-bit
  and the 52-bit difference are the same number.
* Once two multiples lie above W_L, c > W_L + 2^13 and
  t - L > 2^13 - 3 = 8,189 slots. D is at most 65,535 units, below 2^12
  slots, so the rule would accept the tag even without the age. The age
  therefore changes no outcome until a channel has been quiet for 2^51
  units (2^47 slots, about 6.5 days), where t - L modulo 2^52 would turn
  negative. From there on only the age keeps the rule right, in the RTL
  and in the model alike.

A single tick at each change of bit 13 of W would not be enough. A
calibration stall that fills the FIFO at the full link rate lets W step by
up to about 11,700 slots, past two multiples at once, and the age would then
miss one of them. A 2-bit age that wraps would not be enough either: a
channel armed at count 100 and quiet while the lane passes four multiples
would be armed again, and a tag at count 33,000 would read t - L as about
-522,000 units in 20 bits and be suppressed.

Suppressed count
^^^^^^^^^^^^^^^^

SUPPRESSED_c counts every tag of channel c that the rule suppressed. It
stops at 2^32 - 1, and a tag that the rule suppresses after that is still
suppressed but no longer counted. A core reset and a write of any value to
it clear it. Counter clears do not, as they clear no counter of the link
or queue blocks, and the checker adds the counts from the last core reset.

The block has no read-and-clear alias. To follow the suppressions over a
long run, you read the count without clearing it and take the difference
of two reads, which is exact while the later read is below 2^32 - 1. A
channel is suppressed at most as often as its lane carries hits, 18.75 M
times a second at the full link rate, so the count takes at least 229 s
(2^32 / 18.75 M/s) to stop. If you clear it with a write, the suppressions
between your last read and the write are lost. A read that also cleared
would need a 32-bit select on the count's write data, because the clear
writes a 0 that the read port does not give at the same time. That costs
about 35 LUT cells in every binner, a fifth of its growth budget (see
`Dead-time growth`_), so the alias is left out.

Pipeline and access
^^^^^^^^^^^^^^^^^^^

The rule is one stage between the drift stage and the offset FIFOs, which
adds one cycle to the binner's latency. L, D and the counts are kept in
distributed RAM, eight entries each. D is read in the drift stage, which
also forms t - D. The rule stage reads L of its channel asynchronously and
writes it at the clock edge, so the next item of the same channel reads the
new L without forwarding, also at the lane's full rate of one item per
cycle. The count
is incremented in the stage after, in the same way. The armed flags and
ages are registers. The lane's W, and with it the release of due tags,
moves with the rule stage, so the bank watermark never passes a tag that
is still being judged.

A register access to the binner block shares the ports of D and of the
counts with the stages. The binner therefore makes it in a cycle in which
none of its stages from the input register to the count stage holds an
item, and it keeps taking items while it waits for one. It closes its
input only when no such cycle has come within 4 cycles, and ``reg_ack``
comes at most 8 cycles after ``reg_sel`` rises, as the binner registers
describe. Every item taken before the access cycle has passed the count
stage at the access, and every item taken in that cycle or later reaches
the rule after it, so each access is exactly ordered against the tags.

At the full hit rate the lane carries only photons, one per frame period,
and the calibration passes one every 4 cycles, because each needs four
lookups. The binner then takes an item every 4 cycles, every window of 4
cycles holds one cycle with all stages empty (the cycle in which the next
item is taken), and an access never closes the input, however closely the
accesses follow one another. The input closes only when two items follow
each other by less than 4 cycles just before or during the wait. That
happens only behind an item that needs no lookup (a token, a restart item
or a word that did not decode) or behind an earlier close of the input (the
two cycles behind a reference item, or an access), after which the items
that waited are taken in consecutive cycles. A close lasts at most 4
cycles, one frame period, in which the calibration finishes at most one
item, and that item waits at its output.

In a peak, references are withheld and no idle frame is sent, so a close
can only follow a photon whose word did not decode or carry over from
before the peak. Closes do not follow one another. The waiting item is
taken in the cycle in which the input opens again, the next access starts
at least 6 cycles later (the gap that the bus leaves after a response),
and by then the items are 4 cycles apart again. A close delays one
finished item by at most 4 cycles, while the calibration goes on with the
next hit. That holds while the calibration can keep finished items at its
output and look up the next one, as its output queue (8 items in flight)
does in the release 1.0 RTL. Register accesses therefore put no backlog
into the crossing FIFO during a peak. Below the full rate the link carries
idle frames, and each idle frame period leaves the calibration 4 spare
lookup cycles, as many as a close can cost it.

The requirements allow the binner and the register bus and control unit to
grow by no more than a tenth each for this function. What the rule and its
registers need, and where it comes from, is derived in
`Dead-time growth`_.

Calendar queue and drain
------------------------

The queue has four banks, bank k written by lane k in slot order. Each bank
holds 4,096 entries of 36 bits (16-bit slot, channel, fine) in 8 EBR. The
drain merges the banks into one stream in slot order. The rules below are
worked out cycle by cycle, and checked with two Murphi models, in
``drain_protocol.rst``.

Close slot and liveness
~~~~~~~~~~~~~~~~~~~~~~~

The drain sends a tag only once its slot is at or below the close slot::

    C = min( S - 5750,  min over joined links of B_k )

5,750 slots are 23 us, the allowance for a 20 us skew between links, the
lane pipeline and the token age. A link is live while it is locked, its
W lies within 40 us (10,000 slots) of S in either direction and its lane
is not waiting for the restart item of a global clear. A live link
joins the minimum once its B reaches the cap S - 5,750, and stays in it
while it is live, so C never moves backwards. A link that comes back with
a lag of less than 23 us therefore joins at once. One that comes back
further behind stays out until it has caught up, and its tags below C are
dropped as late. With no live link, C = S - 5,750 and every bank empties.

A bank's B counts only once the bank is empty or shows its lowest entry in
a ready head. A bank that holds entries without a ready head blocks the
drain while the lowest slot it can still hold is at or below C. The drain
picks the lowest ready head at or below C, ties to the lower bank, one
entry per cycle while the packer is ready. The order within one slot is
free.

C is not valid from a reset or a flush until S has reached 5,750, and for
at least 8 cycles after the reset or flush ends. While C is not valid
nothing is drained and no write is late, so in the first 23 us after a
global clear the banks only fill. Once valid, C stays valid through a wrap
of S.

Drops
~~~~~

* A write whose slot is below C is dropped and counted as late, at all
  times. This covers the tags in flight when a link goes down and C moves
  past them.
* A write whose slot is more than 10,000 slots (40 us) ahead of S is
  dropped and counted as out of range. Such a slot can only come from a
  corrupted count, and it would block its bank until S reached it.
* A write into a full bank is dropped and counted as full. The binner
  never waits on the queue.
* A ready head more than 25,000 slots (100 us) behind S is dropped and
  counted as stale, ahead of the drain and also while the packer stalls.
  Every bank drops its own stale head, all in the same cycle. This keeps
  the 16-bit slot of an entry inside its extension window (S - 55,535 to
  S + 10,000) at any write rate and bounds a bank's occupancy while the
  drain is stopped.
* A tag that is more than 25,000 slots behind S when the packer would
  write it into a packet is dropped by the packer and counted in its own
  STALE counter. This reaches the tags that had already left the banks
  when the drain stopped, so that no tag older than 100 us is written
  after a stall (see ``drain_protocol.rst``).

A global clear and a core reset empty every bank and count what they
empty. Every write from a global clear until the lane's restart item is
dropped and counted as flushed too. The tags that the drain had already
passed on go out in the old stream, and no tag of the old time base
appears in the new one.

Tag packer and MAC
------------------

The packer turns each drained tag into a tag record and inserts a
slot-marker record before the first tag of every packet and whenever
slot[47:9] changes, so every packet decodes on its own. A packet closes
when the next tag and the marker it needs would not fit in 368 words, or
when the flush time has passed since its first record (16 us at reset), or
at a counter clear. Sixteen packet buffers of 512 words (16 EBR) are
written in the core domain and read in eth_tx. A global counter clear
starts a new stream, one higher in stream sequence, and the packet
sequence restarts at 0. A core reset starts exactly one new stream,
through the global clear that it issues.

A tag that the packer has taken before or in the cycle of a counter clear
belongs to the old stream. The packer holds up to two such tags in its
input queue. At a clear it takes no new tag until it has written them,
with the old stream sequence and the next packet sequence of the old
stream, and has closed that packet. Only then does the next packet start
the new stream at packet sequence 0. If the packet ring is full, the old
tags wait for a free buffer like any other tag. The drain sends nothing for
23 us after a global clear, so the new stream is delayed only when the ring
stays full for longer than that. ``packer-clear`` checks these rules.

The MAC sends each data packet as IPv4/UDP with the header checksum and the
FCS on RGMII at 1 Gb/s, from the packer's source address and port to its
destination address and port. It receives on RGMII, answers ARP requests
for its own IP address and carries register commands on the control UDP
port. A command packet holds up to 32 register operations, which are
executed in order on the register bus, and one reply packet returns their
status and read data in the same order. A command starts only when a
reply buffer is free, so a reply is never dropped for lack of space. Every
other frame is dropped and counted by reason. When a data packet and a
reply are both waiting, the transmitter alternates between them.

Registers
---------

The register bus is a 32-bit valid/ready bus in the core domain with one
outstanding request. The decoded request is registered, and each block
has its own bus stage, which holds a registered copy of the select, write
flag, word address and write data and registers the block's acknowledge
and read data on the way back. The returns are merged by a registered OR in
four groups of four blocks (the shared blocks, the link and calibration
blocks of lanes 0 and 1, those of lanes 2 and 3, and the binner blocks)
into the response register. Every path from the bus to a block's read data, and
from a block to the response, therefore passes a register of that block's
stage, which the placer can put next to the block.

A block sees exactly the select of release 1.0, two cycles after the
request is taken instead of one. The stage drops the select on the edge
that samples the block's acknowledge, so the block never sees a second
access from one request. A block that acknowledges n cycles after its
select rises gets its response n + 5 cycles after the request is taken,
three cycles more than in release 1.0. An access outside every block's
extent is answered in the next cycle, reads 0, ignores writes and is
counted as unmapped. An unused offset inside a block's extent also reads 0
and ignores writes, but is not counted. A block that has held its select
for 4,096 cycles without an acknowledge loses it, and the time-out
response follows once any acknowledge of its last cycle has had time to
return. It is counted, and a later acknowledge is ignored. The cycles are
listed in ``interface.rst`` (Registers). A write outside a field's legal
range is clamped and counted. The register map is in ``interface.rst``.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. A reset of one side of a crossing resets both
sides together, and the contents are dropped and counted, so the other side
never sees a torn pointer. No port accepts a transfer while the logic
behind it is in reset.

===========  ==============================  ====================================================
domain       asserted by                     what the reset alone does
===========  ==============================  ====================================================
board        ``rst_n`` low, PLL not locked   resets every domain, and holds ``phy_reset_n`` low
                                             until 10 ms after its release
core         board reset, core reset         stops the four lanes and the drain, holds every
             request                         link in reset, clears the histograms (512 cycles in
                                             which the lanes refuse input), keeps the tables and
                                             their active halves, resets both Ethernet crossings
                                             (queued packets, replies and commands and the
                                             frame being received are dropped and counted),
                                             then issues a global clear and restarts the stream
                                             with a new stream sequence
link k       the core when the link goes     drops the contents of the link's crossing FIFO and
             down or is disabled, the link   counts the beats, restarts the capture cells, hunts
             reset request bits              again, and is held until the link clock has run for
                                             16 cycles. The other links and the drain go on, and
                                             C is set by the other links
eth_tx       eth_tx reset request            ends the frame in flight with TX_ER, drops and counts
                                             the queued data packets and replies and the packet
                                             being written. The packet sequence still advances,
                                             so the host sees the gap. The drain stalls and the
                                             stale rule bounds the queue until eth_tx runs again
eth_rx       eth_rx reset request            drops the frame being received and the queued
                                             commands, and counts each in COMMAND_DROPS. A
                                             command that starts in the first cycle after the
                                             reset is received
===========  ==============================  ====================================================

You request the soft resets through the system control register. A write
that resets the core or eth_tx can lose its own reply, as the control path
describes. A packet whose last operation is the write that resets eth_rx is
answered.

Tags that a reset can lose, and where they are counted:

===========  =================================================  ==================================
domain       tags lost                                          counted in
===========  =================================================  ==================================
board        as for a core reset                                as for a core reset
core         every tag not yet drained, and every hit sent      queue FLUSHED, which the reset
             from the reset to its link's relock clear          keeps. The reset clears every
                                                                other counter, so the rest is not
                                                                counted
link k       tags of link k in the lane, the binner and the     link FLUSHED (beats), link DROPS,
             crossing FIFO at the reset, and its hits up to     queue LATE. Frames that arrive
             the relock clear                                   while the link hunts are not
                                                                counted
eth_tx       tags in the packets queued, in flight or being     packer TX_DROPS (packets), the
             written, heads that age past 100 us while eth_tx   records in packer RECORDS, queue
             is held, and tags past the banks that are older    STALE, packer STALE
             than 100 us when the packer takes them
eth_rx       none                                               
===========  =================================================  ==================================

The tags of each stream that arrive are still in slot order, and the tags
that an eth_tx reset loses are one run of the stream in slot order.

Overload
--------

Every drop is counted, except a tag suppressed while its channel's count
is saturated, and no drop changes the order of what is sent.

====================================  ======================================  ===========
cause                                 what is dropped                         counted in
====================================  ======================================  ===========
link FIFO full                        the frame                               link block
bad CRC or count after lock           the frame                               link block
items between a clear and its         the items                               link block
restart frame
photon or reference word not good     the tag (the item becomes a token)      calibration
rebuild late at its swap point        nothing, the lane waits                 calibration
binner FIFO full                      the tag                                 queue block
restart item                          the tags held in the binner             queue block
hit inside its channel's dead time    the tag (suppressed)                    binner block
hit inside its dead time while        the tag (suppressed, count stopped)     not counted
SUPPRESSED_c is at 2^32 - 1
old time base after a global clear    the write                               queue
slot below C                          the write (late)                        queue
slot more than 40 us ahead of S       the write (out of range)                queue
bank full                             the write (full)                        queue
head older than 100 us                the entry (stale)                       queue
tag older than 100 us at the packer   the tag (stale)                         packer
ring full or eth_tx stopped           nothing, the packer stalls              packer
eth_tx reset                          queued and open packets, replies        packer
eth_rx reset                          queued commands                         packer
bad FCS, malformed or foreign frame   the frame                               packer
command ring full                     the command or ARP request              packer
====================================  ======================================  ===========

Sizes and margins
-----------------

Rates
~~~~~

==============================  ============================================================
stage                           rate
==============================  ============================================================
link                            6 × 500 Mb/s / 160 bits = 18.75 M frames/s per link,
                                75 M/s for four
reference frames                8 per 64 us per link = 125 k frames/s, 0.67 % of a link,
                                withheld during peaks
watermark tokens                at most 18.75 M / 8 = 2.34 M/s per link, only while idle
decoder                         accepts one word per cycle (75 M/s) against at most one item
                                per 4 cycles per lane
calibration                     four lookups per hit at one per cycle, 18.75 M hits/s per
                                lane exactly, so this stage has no slack and the crossing
                                FIFO absorbs the phase wander and the histogram read-back
                                cycles
binner                          one tag per cycle, two idle cycles behind each reference item,
                                and at most 4 per access to the binner's registers, none at
                                the full hit rate
queue                           one write per bank and one drain read per cycle
Ethernet                        1,472 / (1,472 + 66) × 1 Gb/s / 32 bits = 29.9 M words/s
tags on the wire                29.9 M words/s × 364/368 (3 header words and the first
                                marker in each packet) = 29.6 M/s, less at most one marker
                                per 512 slots (0.49 M/s), so at least 29.1 M tags/s
==============================  ============================================================

The requirements say that Ethernet drains about 29.9 M records/s and that a
peak therefore leaves about 900 records queued. The external figures are
kept: the 1 Gb/s line, the 1,472-byte payload, the 75 M hits/s peak and the
20 us peak length. 29.9 M words/s counts every payload word, but the
3-word packet header and the slot markers carry no tag, so the drain moves
at least 29.1 M tags/s and a peak leaves (75 - 29.1) M/s × 20 us = 918 tags
queued instead of 902.

The requirements also give about 660 Mb/s on the wire for the sustained
20 M hits/s. At that rate a packet closes on its 16 us flush time with 320
tags, 332 words with its header and markers, so the wire carries
62,500 × (332 × 4 + 66) × 8 bits = 697 Mb/s. The 20 M hits/s figure is kept,
and the line still has 30 % to spare.

Live-time budget
~~~~~~~~~~~~~~~~

A reference pulse takes 8 frame periods (427 ns) of its link. At the 64 us
floor that is 0.67 % of the link and of each channel's live time, under the
1 % limit. At a 4 us interval it would be 10.7 %.
Because triggers are withheld while a link carries more than 90 % photon
frames, a link that is full with photons loses no capacity to references.
A Poisson peak at the link rate can stay under that limit. In
``top-peak`` at commit e72a6d5 link 1 was pulsed at 74.2 us, inside its
peak, and every hit was still sent.

You measure the share from the reference frames that each chip sent, at
53.3 ns each, over the run time. ``top-drift`` (``runs/top-lanes.md``)
gives 0.645 to 0.665 % per link at 64 us. The earlier figure of 1.24 to
1.32 % from ``top-sustained`` at commit e72a6d5 came from an RTL that sent
every request twice, which commit dc30ae6 removed.

Queue depth
~~~~~~~~~~~

Every tag waits in its bank until S has passed its slot by 5,750. At the
peak a bank receives 18.75 M tags/s, so it holds 18.75 M/s × 23 us = 431
entries, 1,725 over four banks. A live link that lags by up to the 40 us
liveness limit holds C back and raises this to 750 per bank. The peak
backlog of 918 tags, behind at most one packet of earlier tags (364 tags,
see `Latency`_), leaves the queue into the packet buffers, which hold
16 × 364 = 5,824 tags. When the drain stops (eth_tx held in reset), the
stale rule empties every entry older than 100 us, so a bank never holds
more than 18.75 M/s × 100 us = 1,875 entries. The 4,096 entries of a bank
leave a margin of more than two to one in every case, and a full bank is
not reached in normal operation.

``top-peak`` (``runs/top-rates.md``, commit e72a6d5) counts from the
stream. A bank held at most 386 tags between their frame's arrival and the
end of their hold, against 431, because the peak lasts 20 us and not 23.
The OCCUPANCY maxima read 355, 337, 383 and 357 at the end of the run. At
most 1,109 tags had passed their hold and were not yet on the wire,
against 918 plus the packet in flight.

Latency
~~~~~~~

A tag must be on the wire within 100 us of its frame's arrival. This holds
for the load of the requirements, a sustained 20 M hits/s with peaks of up
to 20 us. Under a longer overload the stale rules bound the age of a tag
when it is written into a packet, and a written packet can wait for up to
about 200 us of wire time in the packet buffers.

The worst tag is the last one of a peak. It is released 23 us after its
slot, behind every tag of the peak, and when the peak's first tag is
released the wire may have just started a packet of earlier tags. At the
sustained 20 M hits/s a packet closes every 16 us and is on the wire for
11 us, so no more than one packet is ahead of the peak.

====================================================  ========
term                                                  us
====================================================  ========
hold: C ≤ S - 5,750, counted from the tag's slot,     23.0
which precedes the frame's arrival (covers the
20 us skew, the lane pipeline and the token age)
failover: the slowest link's watermark freezes for    2.0
at most 1 us before the link stops counting, plus
the crossing
packet of earlier tags on the wire when the peak's    12.3
first tag is released (1,538 bytes)
backlog ahead on the wire: 918 tags at 29.1 M/s       31.6
the tag's own packet on the wire (1,538 bytes)        12.3
drain, packer, ring crossing and MAC pipeline         0.5
total                                                 81.7
====================================================  ========

The sum is 81.7 us against the 100 us limit, a margin of 18.3 us. The
918-tag backlog assumes that the wire works on the peak for its whole
20 us, so the packet in flight comes on top of it. The flush time of the
tag's own packet overlaps the backlog. Without a backlog the worst case is
a packet that closes on its flush time: 23.0 + 2.0 + 16.0 + 12.3 + 0.5 =
53.8 us.

A live link that lags by up to 40 us, twice the skew of the requirements,
raises the hold term by 17 us and gives 98.7 us. The budget assumes no
register traffic during a peak. Each reply frame that the transmitter sends
in between adds up to 2.6 us, so at a 40 us lag a single reply frame can
break the limit. The pipeline term is an estimate, not a measurement.

The latency that the runs report is measured to the end of the tag's
packet, from its frame's arrival and from its hit slot
(``runs/top-rates.md``, commit e72a6d5). ``top-peak`` gives 71.3 us from
the frame's arrival for the last tag of a 20 us peak at 75 M hits/s. When
its 23.0 us hold ended, 1,106 records were still ahead of it, more than the
918 of the budget, because the wire had spent the first 8.4 us of the
peak's release finishing a packet of tags from before the peak. They took
37.7 us, and its own packet took 10.7 us. A first derivation of this budget
left out the packet in flight and gave 69.4 us, which the run exceeded.
``top-sustained`` gives 51.2 us at 20 M hits/s over 1 ms, inside the
53.8 us bound without a backlog.

Dead-time growth
~~~~~~~~~~~~~~~~

The requirements let dead-time suppression grow the binner and the
register bus and control unit by no more than a tenth each. The bar holds
for each unit against its own baseline, in LUT cells after nextpnr's
packing (TRELLIS_COMB, so carry cells and distributed RAM count) and in
EBR. The binner is one lane's ``tt_binner`` with its offset FIFOs and its
new register block, so each of the four binners must stay under the
limit. The register unit is ``tt_ctrl``, ``tt_regbus`` with its block
stages and ``tt_sys_regs``. ``runs/size-baseline.md`` gives the baselines
out of context:

==========================  =========  ===  ========================
unit                        LUT cells  EBR  limit
==========================  =========  ===  ========================
binner, each lane           1,675      0    1,842 (+167), no EBR
register bus and control    1,233      0    1,356 (+123), no EBR
==========================  =========  ===  ========================

The register unit's row moves when it is measured again with the
pipelined register bus, before the dead-time RTL is added.

The table below counts what the specified state and logic need in one
binner. A DPR16X4 (16 words of 4 bits) packs to 6 LUT cells with its write
port, and a carry chain takes one CCU2C of 2 LUT cells for every 2 bits.
The LUT4 figures of the selects, the clamp, the age and the decision are
those of the logic alone as ``synth_ecp5 -nowidelut`` maps it. The others
are counted by hand.

=====================================================  ==============  =========
part                                                   resources       LUT cells
=====================================================  ==============  =========
L, 8 × 20 bits                                         5 DPR16X4       30
D, 8 × 16 bits                                         4 DPR16X4       24
SUPPRESSED_c, 8 × 32 bits                              8 DPR16X4       48
t - L in 20 bits and its compare with D                18 CCU2C        36
count + 1, stopping at 2^32 - 1                        17 CCU2C        34
D != 0, high bits and sign of t - L, the decision      7 LUT4          7
age step from bits 16:13, armed flags and ages of      59 LUT4         59
the eight channels, their select
clamp of the written word                              22 LUT4         22
read data select, 32 bits                              32 LUT4         32
RAM address selects and write enables                  about 10 LUT4   10
access wait, input close, 8-cycle clear                about 15 LUT4   15
total                                                                  about 315
=====================================================  ==============  =========

The function alone, with a 32-bit count for every channel, needs about
315 LUT cells, nearly twice the 167 that the bar allows, so it cannot meet
the bar on its own. The bar applies to the whole binner, though, and three
parts of the release 1.0 binner can be made smaller without changing what
they do:

===================================  ============================================  =========
change                               what it removes                               LUT cells
===================================  ============================================  =========
the eight drifts in distributed      an 18-bit 8:1 read select (108 LUT4) for      about 75
RAM instead of registers             5 DPR16X4 (30)
the slot from one subtraction of     a 48-bit 3:1 select of the candidate slots    about 95
the whole tag time                   (96 LUT4). The coarse - 1 chain and the
                                     wider subtraction cancel.
the drift clamp from the top bits    two 20-bit compare chains (40)                about 40
of the sum
total                                                                              about 210
===================================  ============================================  =========

With them the binner grows by about 105 LUT cells against its 167. The
figure that counts is the one that ``make unit-size`` measures on the
dead-time RTL, and ``growth-check`` compares it with the limits. On the
dead-time RTL it gives 1,779 LUT cells and no EBR, 104 LUT cells above the
baseline (``runs/ooc-binner.md``). If the measured binner is over its
limit, these choices reduce it further, and none of them changes the rule:

===================================  =========  ===============================================
choice                               LUT cells  cost to the function
===================================  =========  ===============================================
one 32-bit count per lane, in        about 50   the host sees the suppressions of a lane, not
registers, instead of one per                   of each channel
channel
24-bit counts                        about 25   a count stops after 0.9 s at the full link rate
16-bit counts                        about 55   a count stops after 3.5 ms at the full link
                                                rate, so you must clear it often and lose the
                                                suppressions between read and clear
the clamp of the written word in     22         the register unit grows by 22
the bus, shared by the four lanes
a count kept as two 16-bit halves,   none       each half still needs its RAM and its chain
the high half counted a cycle later
===================================  =========  ===============================================

If the binner is still over its limit with the choices taken, the bar is
listed as missed with its measured figure and cause.

The register unit grows by the four binner blocks on the bus:

==================================================  =========
part                                                LUT cells
==================================================  =========
four block stages, each 75 FFs and 3 LUT4 as        12
``tt_reg_stage`` synthesizes alone
a fourth registered OR group of the four binner     about 33
blocks, 33 bits
decoding of base 0x6000 and the binner extent       about 5
four more clamp inputs to CLAMP_COUNT               about 8
total                                               about 58
==================================================  =========

With the stages of the bus in, the unit's baseline is 1,112 LUT cells out
of context (fd89236), so its limit is 1,223. The stages add about 300 FFs,
which the bar does not count. A first version merged the binner blocks into
the two lane groups, six blocks each, and packed to 1,203 LUT cells alone
and to 1,106 against 997 in the whole design, 10.9 %, over the limit there.
The fourth group brings the unit to 1,173 LUT cells alone (+5.5 %).

Requirements met by the rules above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A link that loses its clock or sees a CRC burst drops only its own
  channels. A link within the allowed skew never holds C, because C is
  capped at S - 5,750, and the slowest link stops counting within 1 us of
  its failure, so the drain keeps advancing on the other links within
  2 us.
* A failed link realigns in at most 173 us (`Hunting and lock`_), inside
  the 1 ms limit. Without the idle-pair and repeated-count rules of
  `Hunting and lock`_, a link that drops while coarse[19:16] = 0xA locks
  falsely or waits at the false offset for up to 262 us.

State of the RTL
----------------

This section compares the specification with the RTL.

No difference is open at the time of writing.
