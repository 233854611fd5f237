Floorplan
=========

The release image is placed without a floorplan. ``make pnr`` leaves every
cell free, and the static placer of nextpnr-ecp5 spreads the design over
the whole die. With that placement every seed of the release run at
4ff9e00 met every clock and hold, with clk_core at 87.8 to 96.3 MHz against
75 MHz (``runs/pnr-4ff9e00.md``). The runs at 31d98ea and 5f935bf gave
79.3 to 86.3 and 82.4 to 87.6 MHz. None of the three region attempts described below got through
placement on any seed, so none gives a clock figure to set against the
free placement, and the release keeps it
(``runs/pnr-floorplan-regions.md``).

.. image:: ../runs/pnr-4ff9e00-placement.png

The device
----------

The LFE5U-85F is a grid of 127 by 96 tiles. You will find the resources
at the following places.

================  ==========================================================
resource          tiles
================  ==========================================================
logic             X 2 to 124, Y 2 to 93, except the rows below (10,455
                  tiles of 8 LUTs and 8 FFs)
EBR (DP16KD)      rows 22, 46, 70 and 82, 52 sites each, at X 4 to 64 and
                  69 to 120
DSP               rows 10, 34 and 58
links 0 and 1     X 0, Y 47 to 89 (bank 6)
links 2 and 3     X 126, Y 47 to 89 (bank 3)
RGMII and MDIO    Y 0, X 71 to 98 (bank 1)
PLL input         X 121, Y 0
================  ==========================================================

The design fills 60 % of the LUTs, 44 % of the FFs and 123 of the 208 EBR.
The static placer aims at 70 % density wherever it spreads, so the regions
below were sized to keep their own cells under that figure.

The free placement
------------------

``scripts/placement_report.py`` tells you where each unit landed. Give it
one or more ``routed.json`` files of ``make pnr``. For every lane's
receiver, decoder, calibration and binner, for the queue, the packer,
Ethernet, the register bus and the drift tracker it prints the bounding
box, the centroid, the share of cells in the left, middle and right thirds
of the die, and the distance from the unit's own pins.

::

    python3 scripts/placement_report.py build/flow/pnr/seed1/routed.json

On the four seeds of 5f935bf (``runs/placement-5f935bf.md``) only Ethernet
stays under its pins. The receivers and decoders of links 0 and 1 stay
mostly on the left, but the receivers of links 2 and 3 sit mostly in the middle third,
and every calibration lane lies 23 to 156 tiles from its pins, often on the
far side of the die from its decoder. The worst core paths of that run
spend most of their delay in routing, which is what a floorplan would try
to cut.

.. image:: ../runs/pnr-5f935bf-placement.png

Region floorplans
-----------------

Three floorplan scripts exist. You pass one to ``make pnr``, which hands it
to nextpnr as ``--pre-place``::

    make pnr FLOORPLAN=scripts/floorplan_sides.py

==================================  ========================================
script                              what it constrains
==================================  ========================================
``scripts/floorplan.py``            every memory on a fixed site, logic free
``scripts/floorplan_regions.py``    each receiver in a strip by its bank,
                                    the rest of each lane between, the queue
                                    in the middle, Ethernet under its pins,
                                    and every memory inside its region
``scripts/floorplan_sides.py``      links 0 and 1 on the left half, links 2
                                    and 3 on the right, the queue in the
                                    middle, Ethernet under its pins, and the
                                    memories as above
==================================  ========================================

The memories are fixed because the static placer sees only fixed cells
while it spreads. Each memory group is placed on the free EBR sites of its
region nearest a point by its pins or its lane: the link FIFOs next to
their bank, the calibration memories inward of them, each queue bank on
the side of its own lane, and the Ethernet buffers in row 22 under the
RGMII pins.

The region scripts print each region's LUT and FF fill and stop with an
error above 75 %, on a cell that matches two regions, or on a region that
matches none. The regions of ``scripts/floorplan_regions.py`` are sized
for 54 to 65 % fill.

=========  =========================================  =====================  =====
region     cells                                      X, Y                   fill
=========  =========================================  =====================  =====
receiver0  lane 0 receiver                            2-15, 46-69            64 %
receiver1  lane 1 receiver                            2-15, 70-93            65 %
receiver2  lane 2 receiver                            111-124, 46-69         64 %
receiver3  lane 3 receiver                            111-124, 70-93         64 %
lane0      lane 0 decoder, calibration, binner        2-46, 2-39 and         54 %
                                                      2-15, 40-45
lane1      lane 1 decoder, calibration, binner        16-46, 40-93           58 %
lane2      lane 2 decoder, calibration, binner        101-124, 2-22 and      61 %
                                                      79-124, 23-46
lane3      lane 3 decoder, calibration, binner        79-110, 46-93          64 %
ethernet   packer, MAC, control path                  56-100, 2-22           57 %
queue      queue and its banks                        47-78, 23-93           37 %
=========  =========================================  =====================  =====

The drift tracker, the register bus, the time base and cells without a
unit in their name stay free in both region scripts.

Why the regions are not used
----------------------------

Both region scripts (at 4e66a5d and f3a4bbb) were run on the netlist of
5f935bf with the flow of ``make pnr``. Every seed spread the cells as usual
and then stayed in the legaliser (``Strict legalising 52205 cells``) until
it was stopped, after up to 98 minutes in that step, while every seed of
the free placement was annealing by its tenth minute.

The static placer spreads the cells without regard to regions and looks
at a cell's region only when it legalises. Its legaliser searches for a
site in growing squares around the spread position and, once the square
is wide, evicts cells already placed, so every cell that was spread
outside its region costs a long search and displaces another. Wider
regions did not change the outcome.

The HeAP placer (``--placer heap``) keeps a bounding box for every region
and limits its legaliser's search to it. The tight regions were therefore
also run with HeAP on the netlist of the release commit 31d98ea, seeds 1
and 2. Both stopped in HeAP's legaliser, which found no site for a
distributed-RAM cell of the queue's FIFOs (``queue.fifo.0.0$DPRAM_COMB0``)
in the queue region after 10,001 attempts. Such cells may use only the
RAM-capable slices of a tile, and the region held too few of them where
the placer wanted them.

If you try a floorplan again, give the queue region enough RAM-capable
slices for its distributed RAMs, and compare the result seed by seed with
the release run under the same rule: the release keeps whichever placement
gives more clk_core margin with every clock met and no hold violation.
