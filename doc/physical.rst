=====================================
Sanderling-AEC physical plan
=====================================

1 Outline
=========

The die is 3,208.6 um by 2,011.2 um (6.45 mm2) with a 20 um margin for the
supply ring. The core of 3,168.6 um by 1,971.2 um (aspect 1.61) holds two
tiers of ten upright 512x64 strips (191.34 um by 784.48 um each) along its
north and south edges and a spine of 402.2 um between them. A column is a
pair of strips facing each other across a channel of 251.04 um, 633.7 um in
all.

The outline follows from the standard-cell area after the flop swap and was
fixed at RTL freeze (commit 5136da9). On the plan's outline (channel 245.3
um, spine 393.0 um) the frozen RTL placed 1,878,590 um2 of cells, 63.7 % of
the 2.95 mm2 of rows. The outline that gives 62 % keeps the columns and
tiers, scales the channel and the spine by one factor and takes the rows
left out at the strip ends and beside the delay lines into account:

.. code-block:: text

   tclsh flow/floorplan.tcl fit 1878590
   channel_width 251.040 spine_height 402.205 die 3208.600 x 2011.165

Placed on that outline (layout r06) the cells take 1,885,954 um2 of
3,036,103 um2 of rows, 62.1 %; at layout r11 they take 1,881,487 um2, 62.0 %,
and at layout r15 1,893,880 um2, 62.4 % (``scripts/check_floorplan.tcl`` on
the legalized placement).

2 Columns
=========

Each column holds the banks of one lane pair or the history, and the logic
that works with them sits in its channel and its part of the spine. With two
lanes each lane owns two columns. The utilization per column is measured by
``scripts/check_floorplan.tcl`` on the placed design.

.. list-table:: Columns at layout r15
   :header-rows: 1

   * - column
     - x range in the core (um)
     - strips
     - logic
     - utilization
   * - 0
     - 0 to 628
     - lane 0, microphone 0
     - lane 0, input interface, analysis bank
     - 61.7 %
   * - 1
     - 628 to 1,256
     - lane 0, microphone 2
     - lane 0, analysis bank and its delay line
     - 62.4 %
   * - 2
     - 1,256 to 1,884
     - history
     - history, sequencer, double-talk unit, write enable, suppressor,
       registers
     - 62.2 %
   * - 3
     - 1,884 to 2,512
     - lane 1, microphone 1
     - lane 1, synthesis bank and its delay line
     - 64.3 %
   * - 4
     - 2,512 to 3,140
     - lane 1, microphone 3
     - lane 1, output interface
     - 61.3 %

The two 256x32 delay lines stand in the spine across the strip backs at the
column 0 and 1 boundary and the column 3 and 4 boundary, against the north
tier, with their pins facing the spine. Every macro has a keep-out on its pin
edge. The rows stop 2.5 um short of each delay line's sides, and the row
beside each strip's short edges is left out, because the kit wants 1.8 um of
p-well between n-wells and 2.2 um between the strips' buried n-layer and a
cell's n-well. From layout r09 on, a placement blockage 3 um deep runs along
both long edges of the spine, where the spine's rows meet the strip ends of
both tiers; at layout r06 the row there still gave 64 buried n-layer spacing
markers (40 above the south tier, 24 below the north one).

3 Pins
======

The input stream enters on the west edge and the output stream leaves on the
east edge, both within the spine. The AXI4-Lite pins, clocks and resets are
on the north edge at the mouth of channel 2, and the scan pins on the south
edge at the same place. Pins use Metal2 and Metal4 on the north and south
edges and Metal3 on the west and east edges.

4 Power grid
============

The ring is on Metal5 and TopMetal1. TopMetal1 straps of 4 um run north to
south at a pitch of 79.22 um (a column over eight), placed so that a VDD strap
crosses each strip's supply pins beside its pin edge. Metal5 straps of 1.8 um
run east to west over the rows of the channels and the spine, eight rows
apart. Each 512x64 strip and each 256x32 macro has its own Metal5 macro grid
down to its Metal4 supply pins; ``VDDARRAY!`` is tied to ``VDD``. The grid's
pins are on TopMetal1 and nothing is on TopMetal2. The drop check is fed
where the chip's TopMetal2 straps, at the 200 um pitch of the integration
notes, cross the TopMetal1 straps (``signoff/aec_power.toml``, written by
``scripts/power_sources.py`` from the routed straps; ``make
power-sources-check`` fails when the committed file no longer matches the
layout).

5 Clock tree
============

The clock pins enter at the north edge above channel 2. The tree's trunk runs
down channel 2 to the spine, along the spine east and west, and up and down
each channel, with leaves of at most eight sinks. After the tree is built,
``flow/clock_done.tcl`` gives each SRAM its clock from the tree net that
makes it lead its read registers by about 200 ps at the slow corner, in three
rounds with a cost that weighs a late clock four times an early one, and then
moves any SRAM whose lead is under 50 ps at either corner up the tree. The
fast corner's leads are smaller, since the tree's delay shrinks by more than
half there. ``axi_clk`` has a trunk of nine or ten buffers below its pin, so
that its mean arrival at the crossing registers matches that of ``clk``.

.. list-table:: Clock figures at layout r15 (``scripts/clock_report.tcl`` on the final layout)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` skew at the 15,487 flops
     - 0.115 ns
     - 0.138 ns
   * - ``clk`` insertion delay, least to most
     - 1.970 to 2.085 ns
     - 0.885 to 1.023 ns
   * - ``axi_clk`` skew at its 354 flops
     - 0.011 ns
     - 0.038 ns
   * - mean ``axi_clk`` less mean ``clk`` at the crossing registers
     - +0.009 ns
     - -0.004 ns
   * - SRAM lead over its read registers
     - 0.131 to 0.577 ns, mean 0.252
     - 0.049 to 0.309 ns, mean 0.116

Ten of the 22 SRAMs lead by less than 150 ps or more than 250 ps at the
slow corner, outside the planned window but never late (15 at layouts r11
and r12, nine at r03).

The clock stage also keeps two sinks free on every leaf that clocks a
register of ``aec_coef_wen``, for the ECO revision: a register of another
unit on such a leaf moves to the nearest leaf of the same clock root with
two free sinks itself. At layout r15 the unit's two leaves had six sinks
each and nothing moved; at the first try of r14 the move, then blind to
clock gates, put two registers behind a gate, and now keeps to one root.

6 Scan
======

The flop swap replaces every flip-flop by its scan twin after the floorplan,
so that placement sees the final area. After global placement the flops are
stitched by location into 15 chains of 1,032 or 1,033 flops on ``clk`` and
one of 354 on ``axi_clk`` (layout r15; 1,031 or 1,032 at r03); no chain ends
on a synchronizer's first stage. In the ECO revision each new register joins
the chain just ahead of its band's ``adapt`` register; all eight are on
chain 3, which then holds 1,040.
``scan_en`` reaches every flop through a buffer tree of fanout 8 or less, and
each scan input has its own buffer.

7 Routing
=========

Signals use Metal1 to Metal5. Global routing reduces the capacity of
Metal2 and Metal3 by 30 %, of Metal4 by 5 % and of Metal5 by 10 %, because
Metal4 is the only free vertical layer in the channels. Antenna diodes sit at
the SRAM inputs before routing. At layout r03, 22 gcell edges stayed over
their adjusted capacity by one track each, all at the mouths of channels 2
and 3 and under the TopMetal1 straps, where the stacked vias from the rails
close most vertical tracks. At layout r15, 12 gcell edges stay over by 13
tracks in all (19 by 20 at r11 and r12), each with free tracks left below
the unadjusted capacity. The router's congestion report lists nine places:
at the spine's south edge on both sides of channel 2 (x 1,476 to 1,483 and
1,714 to 1,764 um) and in channel 3 (x 2,362 um), and one at the north
mouth of channel 2 (x 1,721 to 1,735 um, y 1,202 um). The detailed router
finished with no violation (``runs/r15_congestion.png``).

The placement blockage that caps density at 40 % over the last 100 um of
channel 2 south holds in global placement only: the legalizer takes it as
a hard blockage and moves every cell out, so that part of the channel holds
no cell (layouts r12 and r14, the two measured).

8 Room for the ECO
==================

The ECO revision adds eight registers, sixteen gates and a few buffers
beside ``aec_coef_wen`` on the routed layout (``doc/eco.rst``). The plan
keeps placement density under 50 % in the unit's region and two free sinks
on each of its clock leaves. The floorplan caps global placement at 35 % in
a box of 110 by 80 um centred on the west edge of channel 2, 180 um above
the spine's south edge, where global placement put the unit before; the
cap is taken out after global placement, since the legalizer would empty
the box. ``scripts/eco_room.tcl`` (``make aec-eco-room``) measures the
region, the bounding box of the unit's registers grown by 10 um, and the
leaves on the final layout.

.. list-table:: Room for the ECO (``scripts/eco_room.tcl``)
   :header-rows: 1

   * - layout
     - density in the unit's region
     - leaves, sinks
     - result
   * - r12, no cap
     - 62.5 %
     - 7, 6, 6, 6
     - failed on both
   * - r13, hard cap
     - 46.3 % (52.4 % outside the empty box)
     - 6, 6, 6
     - passed, but only by the empty box
   * - r15, cap taken out after global placement
     - 44.2 % (47.4 % outside the box, 16.3 % in it)
     - 6, 6
     - passed

At r15 the unit's registers stand just west of the box, and its region
reaches 6 um into it.
