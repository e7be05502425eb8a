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
3,036,103 um2 of rows, 62.1 %.

2 Columns
=========

Each column holds the banks of one lane pair or the history, and the logic
that works with them sits in its channel and its part of the spine. With two
lanes each lane owns two columns. The utilization per column is measured by
``scripts/check_floorplan.tcl`` on the placed design.

.. list-table:: Columns at layout r03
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
     - 63.3 %
   * - 1
     - 628 to 1,256
     - lane 0, microphone 2
     - lane 0, analysis bank and its delay line
     - 64.5 %
   * - 2
     - 1,256 to 1,884
     - history
     - history, sequencer, double-talk unit, write enable, suppressor,
       registers
     - 62.3 %
   * - 3
     - 1,884 to 2,512
     - lane 1, microphone 1
     - lane 1, synthesis bank and its delay line
     - 64.8 %
   * - 4
     - 2,512 to 3,140
     - lane 1, microphone 3
     - lane 1, output interface
     - 61.8 %

The two 256x32 delay lines stand in the spine across the strip backs at the
column 0 and 1 boundary and the column 3 and 4 boundary, against the north
tier, with their pins facing the spine. Every macro has a keep-out on its pin
edge. The rows stop 2.5 um short of each delay line's sides, and the row
beside each strip's short edges is left out, because the kit wants 1.8 um of
p-well between n-wells and 2.2 um between the strips' buried n-layer and a
cell's n-well.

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
south at a pitch of 78.5 um (a column over eight), placed so that a VDD strap
crosses each strip's supply pins beside its pin edge. Metal5 straps of 1.8 um
run east to west over the rows of the channels and the spine, eight rows
apart. Each 512x64 strip and each 256x32 macro has its own Metal5 macro grid
down to its Metal4 supply pins; ``VDDARRAY!`` is tied to ``VDD``. The grid's
pins are on TopMetal1 and nothing is on TopMetal2. The drop check is fed
where the chip's TopMetal2 straps, at the 200 um pitch of the integration
notes, cross the TopMetal1 straps (``signoff/aec_power.toml``).

5 Clock tree
============

The clock pins enter at the north edge above channel 2. The tree's trunk runs
down channel 2 to the spine, along the spine east and west, and up and down
each channel, with leaves of at most eight sinks. Each SRAM has its own
clock buffer fed from the tree net that makes it lead its read registers by
about 200 ps. ``axi_clk`` has a trunk of nine or ten buffers below its pin,
so that its mean arrival at the crossing registers matches that of ``clk``.

.. list-table:: Clock figures at layout r03 (``scripts/clock_report.tcl``)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` skew
     - 0.247 ns
     - 0.110 ns
   * - ``clk`` insertion delay
     - 2.03 ns
     - 0.89 ns
   * - mean ``axi_clk`` less mean ``clk`` at crossing registers
     - -0.010 ns
     - -0.019 ns
   * - SRAM lead over its read registers
     - 0.134 to 0.336 ns
     - not reported

Nine of the 22 SRAMs lead by less than 150 ps or more than 250 ps, outside
the planned window but never late.

6 Scan
======

The flop swap replaces every flip-flop by its scan twin after the floorplan,
so that placement sees the final area. After global placement the flops are
stitched by location into 15 chains of 1,031 or 1,032 flops on ``clk`` and
one of 354 on ``axi_clk``; no chain ends on a synchronizer's first stage.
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
close most vertical tracks; the detailed router finished with no violation.
