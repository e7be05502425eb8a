=====================================
Sanderling-AEC integration notes
=====================================

1 Outline and pins
==================

Sanderling-AEC is a flat hard macro of 3,208.6 um by 2,011.165 um that
contains its 22 SRAMs. It is delivered in two revisions. The base revision is
the design of the specification, and the ECO revision holds off a band's
coefficient write-back for one hop after its double-talk flag clears. The ECO
revision is built on the base's routed layout and keeps its outline, pins,
macros and supply grid, and the same place in the chip takes either
revision.

Signals inside the block use Metal1 to Metal5, and the supply grid ends in
TopMetal1. TopMetal2 is free for the chip above the whole block.

The input stream pins lie on the west edge and the output stream pins on the
east edge, both within the spine (y 804.48 to 1,206.685 um). The AXI4-Lite
pins, the clocks and the resets enter on the north edge at the mouth of
channel 2 (x 1,479.74 to 1,728.86 um), and the test pins leave on the south
edge at the same place. Every pin is a rectangle 0.20 um wide along the edge
and 0.72 um deep.

The pins are listed below as placed in layout r19, release 1.0, where both
revisions agree (abstract views of the sign-off run of layout r19, ``make
signoff`` at commit 9a37e14). From release 1.1 on, every signal pin stands
where release 1.0 has it: the flow fixes each pin's layer, rectangle and
place from ``flow/abstract_1_0.def``, made from r19's final layout, and
sign-off's frozen check compares the ports, pins, pin order, outline and
SRAM places of each base layout with that file. Layouts up to r19 placed
the pins from placement, and r19's differ from those of layout r15. A
span runs along the edge from the low side of the first pin to the high side
of the last, in x from the die's west edge on the north and south edges and
in y from the die's south edge on the west and east edges.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span (um)
   * - north
     - ``clk``, ``axi_clk``
     - 2
     - Metal2, Metal4
     - 1,646.30 to 1,653.70
   * - north
     - ``rst_n``, ``axi_rst_n``
     - 2
     - Metal4
     - 1,646.30 to 1,660.90
   * - north
     - ``s_axil_awprot``, ``s_axil_arprot``
     - 6
     - Metal2, Metal4
     - 1,485.02 to 1,488.10
   * - north
     - ``s_axil_wstrb``
     - 4
     - Metal2, Metal4
     - 1,647.74 to 1,650.82
   * - north
     - AXI4-Lite valid, ready and response pins
     - 14
     - Metal2, Metal4
     - 1,649.18 to 1,660.90
   * - north
     - ``s_axil_awaddr``
     - 12
     - Metal2
     - 1,662.14 to 1,678.18
   * - north
     - ``s_axil_araddr``
     - 12
     - Metal4
     - 1,662.14 to 1,678.18
   * - north
     - ``s_axil_wdata``
     - 32
     - Metal2
     - 1,679.42 to 1,724.26
   * - north
     - ``s_axil_rdata``
     - 32
     - Metal4
     - 1,679.42 to 1,724.26
   * - south
     - ``scan_in``
     - 16
     - Metal2
     - 1,485.02 to 1,506.82
   * - south
     - ``scan_en``
     - 1
     - Metal2
     - 1,598.78 to 1,598.98
   * - south
     - ``scan_out``
     - 16
     - Metal2
     - 1,624.70 to 1,646.50
   * - south
     - ``test_mode``
     - 1
     - Metal2
     - 1,724.06 to 1,724.26
   * - west
     - ``in_valid``, ``in_ready``, ``in_tag``
     - 5
     - Metal3
     - 839.48 to 844.72
   * - west
     - ``in_data``
     - 24
     - Metal3
     - 809.24 to 838.42
   * - east
     - ``out_valid``, ``out_ready``, ``out_tag``
     - 4
     - Metal3
     - 911.30 to 920.32
   * - east
     - ``out_data``
     - 24
     - Metal3
     - 923.90 to 953.08

In all there are 207 signal pins: 116 on the north edge, 34 on the south, 29
on the west and 28 on the east. Buses keep their bit order along the edge. The
supply pins are described in section 6.

2 Clocks
========

The chip supplies ``clk`` at 125 MHz and ``axi_clk`` divided from it by 2
outside the block, with rising edges aligned, so that every rising edge of
``axi_clk`` falls on a rising edge of ``clk``. Every path between the two
clocks is synchronous and timed, and the block has no data synchronizer.

The rising edges of the two clocks may reach the block's pins up to 100 ps
apart. The block's constraints add this tolerance to the uncertainty of every
path between the two clocks, in both directions, for setup and hold and in
both modes, so the block's own sign-off covers it. The chip must make the
matching check itself. Its clock tree must deliver the rising edges of both
pins within 100 ps of each other at every corner, in functional use and in
scan shift. This check cannot be left to the chip's timing of the views,
because the Liberty views do not contain the register-to-register paths
between the domains.

.. list-table:: Clock budget at the pins
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 8.0 ns
   * - ``axi_clk`` period
     - 16.0 ns, rising edges aligned with ``clk``
   * - period of both clocks in scan shift
     - 40.0 ns, in phase
   * - skew between the two pins
     - 100 ps at most, every corner, both modes
   * - setup uncertainty inside the block
     - 240 ps, 340 ps between the clocks
   * - hold uncertainty inside the block
     - 50 ps, 150 ps between the clocks

Sign-off times three corners: slow (1.08 V, 125 °C), typical (1.20 V,
25 °C) and fast (1.32 V, -40 °C).

The port budgets of section 4 count from the mean clock arrival at the
block's registers, not from the clock pins. Each budget is referred to the
clock pin of one register whose arrival lies nearest the mean of the
rising-edge flip-flops of its clock at every corner (SRAMs and clock gates
are left out). The ``axi_clk`` tree has a trunk of buffers below its pin so
that its mean arrival at the crossing registers matches that of ``clk``.
The arrivals depend on the clock tree and are given below for layout r19.
They come from the clock report with the extracted parasitics of the
sign-off run of layout r19, and sign-off's own figures of that run agree.
The ECO revision's figures are the same to within 1 ps, and the table gives
them where they differ.

.. list-table:: Clock arrival after the pin, layout r19
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - mean ``clk`` arrival at its 15,487 flops (15,495 in the ECO revision)
     - 2.693 ns
     - 1.088 ns
   * - ``clk`` arrival, least to most
     - 2.554 to 2.923 ns (2.924 ns in the ECO revision)
     - 1.022 to 1.150 ns
   * - mean ``axi_clk`` arrival at its 354 flops
     - 2.522 ns
     - 1.094 ns
   * - mean ``axi_clk`` less mean ``clk`` at the crossing registers
     - -0.188 ns (-0.189 ns in the ECO revision)
     - +0.016 ns

At layout r19 the mean ``axi_clk`` arrival at the crossing registers is
0.188 ns ahead of ``clk``'s at the slow corner, more than the 0.1 ns that
the block's clock report allows. Sign-off times the paths between the clocks
with these arrivals and the 100 ps allowance, and they meet setup and hold
at every corner. The offset is an open item of the block (``axi_clk_offset`` in
``signoff/pending``).

3 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low, asynchronous to both clocks and may be asserted at any time. Each
pin feeds a two-stage synchronizer in its own domain, whose internal reset
asserts two cycles of that domain after the pin falls and releases two cycles
after it rises. The behaviour of each reset alone and of both together is
given in the interface specification, section 4.

.. list-table:: Resets
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
     - after release
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles (128 ns)
     - all 22 memories are cleared in 512 cycles, with ``in_ready`` at 0;
       the first input sample at the edge that the interface specification,
       section 4, gives
   * - ``axi_rst_n``
     - ``axi_clk``
     - 8 ``axi_clk`` cycles (128 ns)
     - the first AXI handshakes at the edge that the interface
       specification, section 4, gives

The minimum covers both synchronizers and two ``axi_clk`` cycles of the
flag that each domain sees of the other's reset. With ``test_mode`` at 1 the
reset pins bypass the synchronizers and reach the register clears directly.
Both must therefore be held high while the chains shift.

4 Port timing
=============

Every port is timed against one clock at its external delay. For an input
this is the latest arrival at the pin after the clock edge, and for an output
the time that the chip's logic needs from the pin to the next edge. The
budgets count from the mean clock arrival at the registers (section 2). At
layout r19 a 2.8 ns input budget allows the input to arrive up to 2.8 ns
after the edge reaches the mean register, which is 2.693 ns (slow) or
1.088 ns (fast) after it reaches the ``clk`` pin in both revisions. The
minimum delay is 0.0 ns for every port in both modes. An input must not
change before the edge has reached the block's registers, about one
insertion delay after the clock pin, and the Liberty views show this as a
hold requirement at the pin. The budgets are set in
``constraints/aec_func.sdc`` and ``constraints/aec_shift.sdc``.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - scan shift
   * - ``in_valid``, ``in_tag``, ``in_data``, ``in_ready``
     - ``clk``
     - 2.8 ns
     - 16.0 ns
   * - ``out_ready``, ``out_valid``, ``out_tag``, ``out_data``
     - ``clk``
     - 3.6 ns
     - 16.0 ns
   * - ``s_axil_*``
     - ``axi_clk``
     - 8.8 ns
     - 16.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 3.2 ns (40 % of the period)
     - 16.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 6.4 ns (40 % of the period)
     - 16.0 ns
   * - ``rst_n``
     - ``clk``
     - 3.2 ns to the synchronizer, no hold
     - 16.0 ns
   * - ``axi_rst_n``
     - ``axi_clk``
     - 3.2 ns to the synchronizer, no hold
     - 16.0 ns

In scan shift every budget is 40 % of the 40 ns period. In functional mode
the reset pins reach only the first stage of their synchronizers. Their
3.2 ns bound holds the wire from the pin to that stage and counts from the
clock's ideal edge rather than from the mean arrival, and hold is not
checked because the resets are asynchronous.

The budgets assume the drive and load below, at every port and in both
modes.

.. list-table:: Drive and load
   :header-rows: 1

   * - item
     - value
   * - driver of every input, the clock pins included
     - ``sg13g2_buf_4``, output ``X``
   * - load of every output
     - 10 fF
   * - transition on every net, the nets at the pins included
     - 0.8 ns at most
   * - fanout
     - 8 at most
   * - derates on cells and nets
     - 0.95 early, 1.05 late

The chip must keep the transition at each input pin within 0.8 ns and the
load on each output within 10 fF, or time the ports again with its own drivers
and loads on the netlist and SPEF views.

5 Scan
======

Every flip-flop is a scan flop (``sg13g2_sdfrbpq_1`` or
``sg13g2_sdfrbpq_2``). The flops are stitched through their ``SCD`` inputs
from ``scan_in[i]`` to ``scan_out[i]`` in 16 chains, and ``scan_en`` drives
their ``SCE`` inputs. Chains 0 to 14 are on ``clk`` and chain 15 on
``axi_clk``. No chain inverts its data between ``scan_in`` and ``scan_out``,
and no chain ends on a synchronizer's first stage.

The modes are set by two pins, both at 0 in functional use.

.. list-table:: Test pins
   :header-rows: 1

   * - pin
     - function
     - functional use
     - scan shift
   * - ``scan_en``
     - every flop loads its ``SCD`` input
     - 0
     - 1
   * - ``test_mode``
     - clock gates forced on, resets taken from the pins
     - 0
     - 1

In scan shift both clock pins are driven at 25 MHz (40 ns) in phase, within
the 100 ps of section 2. ``scan_en`` reaches every flop through a buffer tree
of fanout 8 or less, and each scan input has its own buffer.

The chains are stitched by location after global placement, and their
lengths depend on the layout. The table gives them for layout r19, counted
by the scan chain check on the final DEF of each revision. In the ECO
revision each of the eight new registers joins the chain just ahead of its
band's ``adapt`` register, and all eight are on chain 3 (on chain 2 at
layout r17).

.. list-table:: Chain lengths in flops, layout r19
   :header-rows: 1

   * - chain
     - clock
     - base
     - ECO revision
   * - 0
     - ``clk``
     - 1,032
     - 1,032
   * - 1
     - ``clk``
     - 1,032
     - 1,032
   * - 2
     - ``clk``
     - 1,033
     - 1,033
   * - 3
     - ``clk``
     - 1,032
     - 1,040
   * - 4
     - ``clk``
     - 1,033
     - 1,033
   * - 5
     - ``clk``
     - 1,032
     - 1,032
   * - 6
     - ``clk``
     - 1,033
     - 1,033
   * - 7
     - ``clk``
     - 1,032
     - 1,032
   * - 8
     - ``clk``
     - 1,033
     - 1,033
   * - 9
     - ``clk``
     - 1,032
     - 1,032
   * - 10
     - ``clk``
     - 1,033
     - 1,033
   * - 11
     - ``clk``
     - 1,032
     - 1,032
   * - 12
     - ``clk``
     - 1,033
     - 1,033
   * - 13
     - ``clk``
     - 1,032
     - 1,032
   * - 14
     - ``clk``
     - 1,033
     - 1,033
   * - 15
     - ``axi_clk``
     - 354
     - 354
   * - all
     -
     - 15,841
     - 15,849

The longest chain sets the shift length, 1,033 cycles in the base revision
and 1,040 in the ECO revision at layout r19.

6 Power
=======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its grid, built by
``flow/pdn.tcl``, ends in TopMetal1 straps that run north to south across the
core. The chip feeds them from TopMetal2 straps that cross them, and the block
puts nothing on TopMetal2.

.. list-table:: Supply grid
   :header-rows: 1

   * - part
     - layer
     - width
     - pitch and position
   * - ring
     - Metal5 and TopMetal1
     - 5.0 um, 2.0 um apart
     - 4.0 um outside the core
   * - core straps, north to south
     - TopMetal1
     - 4.0 um
     - 79.22 um, 39 straps of each net, ``VDD`` from x 99.20 to
       3,109.56 um and ``VSS`` 39.61 um east of each ``VDD`` strap
   * - row straps, east to west
     - Metal5
     - 1.8 um
     - 30.24 um (eight rows), over the rows of the channels and the spine
   * - delay line straps
     - Metal5
     - 2.0 um
     - 20.0 um, over the two 256x32 SRAMs
   * - rails
     - Metal1
     - 0.44 um
     - every row of 3.78 um

The 512x64 SRAMs connect to the TopMetal1 straps that cross their Metal4
supply pins, and ``VDDARRAY!`` is tied to ``VDD``. The supply pins of the
block are the 39 TopMetal1 straps of each net, which run from y 6.68 to
2,004.28 um, and the ring's two TopMetal1 sides.

Sign-off's static drop check feeds the grid at the points listed in
``signoff/aec_power.toml``. There are 390 per net, on TopMetal1, ten on each
strap at y 100 to 1,900 um in steps of 200 um, where chip TopMetal2 straps
running east to west at a pitch of 200 um would cross the TopMetal1 straps.
The file is written from the routed straps by ``scripts/power_sources.py``,
and ``make power-sources-check`` fails when it no longer matches the layout.

The limit is a static drop of 3 % of the supply per rail, from the chip's
supply to the cells. The block's drop from the feed points and the chip's
drop down to the feed points add, and they share the 3 %. The block takes
1.0 % (12 mV) and leaves 2.0 % (24 mV) to the chip's TopMetal2 grid.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - rail
     - limit
     - block share
     - chip share
     - block, base, r19
     - block, ECO revision, r19
   * - ``VDD``
     - 3.0 %
     - 1.0 % (12 mV)
     - 2.0 % (24 mV)
     - 2.30 mV (0.19 %)
     - 2.30 mV (0.19 %)
   * - ``VSS``
     - 3.0 %
     - 1.0 % (12 mV)
     - 2.0 % (24 mV)
     - 1.64 mV (0.14 %)
     - 1.64 mV (0.14 %)

The measured drops are worst cases from the feed points at the power at the
typical corner with simulated switching activity, 90.5 mW in the base
revision and 90.6 mW in the ECO revision (sign-off run of layout r19). The
chip must keep its own grid's static drop from its supply to the feed points
within 2.0 % on each rail. A chip grid with TopMetal2 straps coarser than
200 um, or crossing the TopMetal1 straps at other places, feeds the block at
other points, and the block's drop must then be checked again from those
points.

7 Hand-off views
================

Each revision's views are written from its final routed layout by one make
target. The base revision's views come from ``make aec-views`` into
``build/aec/views``, and the ECO revision's from ``make aec-eco-views`` into
``build/aec_eco/views``. Both targets write the same set of files, and
``source.txt`` in the folder names the layout that they were written from.

.. list-table:: Views of each revision
   :header-rows: 1

   * - view
     - file
     - models
   * - layout
     - ``aec.gds``
     - the final layout with the SRAMs merged in, without metal fill
   * - abstract
     - ``aec.lef``
     - outline, signal and supply pins, obstructions
   * - netlist
     - ``aec.v``
     - gate-level netlist of the routed layout, scan included
   * - Liberty
     - ``aec_slow.lib``, ``aec_typ.lib``, ``aec_fast.lib``
     - timing model of the ports in functional mode at the slow, typical and
       fast corners
   * - SPEF
     - ``aec_slow.spef``, ``aec_typ.spef``, ``aec_fast.spef``
     - extracted parasitics, capacitance 1.12, 1.0 and 0.88 times nominal
   * - SDC
     - ``aec_func.sdc``
     - functional mode, ``scan_en`` and ``test_mode`` at 0
   * - SDC
     - ``aec_shift.sdc``
     - scan shift, ``scan_en`` and ``test_mode`` at 1

The SDCs stand alone. Each mode's file is written from the constraints of
section 4 with the three corners and their SPEF views loaded, and every port
budget is resolved to a number against the clock pin of the register nearest
the mean arrival at all three corners, which the file names outright. One
file therefore serves every corner. The files source no other file and name
no library, and the make target reads each back on the netlist and SPEF views
at each corner alone and requires the same worst slack as the session that
wrote it.

The Liberty views are timing models of the routed layout with the SPEF of
their corner, made with the layout's functional constraints and the scan
enable left free. They are written without the constraints' driving cells,
and the chip's timing applies its own drivers to the block's inputs. Their
arcs include the clock insertion delay. The folder also holds
``aec_model_slow.sdc``, ``aec_model_typ.sdc`` and ``aec_model_fast.sdc``, the
constraints that the models were written with.

The abstract of release 1.1 keeps release 1.0's. ``scripts/lef_compare.py``
compares the outline and every pin's direction, use, layers and rectangles
of two LEF views, order aside (``make abstract-check ABSTRACT_REF=...``),
and fails on a copy with one pin rectangle moved (``make lef-compare-bad``).
On the views of layout r19 and of layouts r22, r23 and r24 (``make
aec-views``) it found 1 macro, 209 pins and 289 pin rectangles equal. The obstructions and the
antenna figures of the pins differ, so the chip's routing and antenna
checks take 1.1's LEF.

The Liberty views change at the ports with the clock tree. Both releases
have the same 207 signal pins and the same 306 arcs
(``scripts/liberty_arcs.py`` on the views of r19 and r24). The table gives
the clock insertion delay that the views carry, over their input slew
range. r23's views give the same figures to the ps.

.. list-table:: Clock insertion delay in the Liberty views (ns), r19 (1.0) and r24 (1.1)
   :header-rows: 1

   * - clock and corner
     - least, 1.0
     - most, 1.0
     - least, 1.1
     - most, 1.1
   * - ``clk``, slow
     - 1.805 to 1.971
     - 2.752 to 2.917
     - 2.060 to 2.310
     - 2.800 to 3.050
   * - ``axi_clk``, slow
     - 2.438 to 2.738
     - 2.456 to 2.756
     - 2.765 to 3.065
     - 2.783 to 3.083
   * - ``clk``, fast
     - 0.683 to 0.769
     - 1.022 to 1.107
     - 0.819 to 0.954
     - 1.083 to 1.218
   * - ``axi_clk``, fast
     - 1.023 to 1.199
     - 1.033 to 1.210
     - 1.140 to 1.316
     - 1.148 to 1.325

Over the largest entry of each arc's tables at slow (rise and fall
together), clock-to-output grows by a median of 0.23 ns (-0.31 to +0.85 ns
over the 85 arcs), setup changes by -0.06 ns (-0.74 to +0.70 ns over 110)
and hold by +0.14 ns (-0.56 to +0.51 ns over 108); at fast by about half
as much (+0.11, -0.01 and +0.06 ns). The ``clk`` pin's
capacitance rises from 49.3 to 74.2 fF at slow. The chip must time with 1.1's Liberty views.

Release 1.2 (layout r36) keeps the abstract: its LEF and r24's are equal in
outline and all 209 pins and 289 pin rectangles (``scripts/lef_compare.py``).
Its Liberty views hold the same 306 arcs as 1.1's at each corner
(``scripts/liberty_arcs.py`` on r24's and r36's views). Over the largest
entry of each arc's tables at slow, clock-to-output changes by a median of
-0.03 ns (-0.53 to +0.75 ns over the 85 arcs), setup by +0.01 ns (-0.85 to
+0.81 ns over 110) and hold by -0.04 ns (-0.53 to +0.72 ns over 108); at
fast by -0.01, -0.03 and +0.00 ns. The clock insertion at the ports moves
with the new tree: at slow ``clk``'s least path falls from 2.060 to 2.310 ns
to 1.822 to 2.069 ns and its most rises to 2.832 to 3.079 ns, and
``axi_clk``'s falls by about 0.1 ns, to 2.654 to 2.979 ns. The ``clk``
pin's capacitance rises from 74.2 to 85.0 fF at slow. The chip must time
with 1.2's Liberty views once 1.2 is released. A first write of r36's
views took the layout's constraints with ``test_mode`` live, as the layout
leaves it for its slew repair, and held six more arcs (``test_mode``
against both clocks, and each reset input against the other clock); the
views now hold ``test_mode`` at 0, as the functional mode does.

Sign-off's DRC ran without the kit's extra rules and without density checks
(README, section 1). The chip must check density over the block, which holds
no fill.

8 Differences between the revisions
===================================

The two revisions have the same ports, pins, pin layers, outline, SRAMs and
supply grid, and the same register map. They differ only in the coefficient
write enable ``aec_coef_wen`` (Sanderling-AEC ECO revision, section 2).
The ECO revision adds a register ``held[k]`` per band that keeps the freeze
flag of the previous pass start, and a band adapts only when neither its
freeze flag nor ``held[k]`` is set. A band whose freeze flag clears therefore
keeps its taps for one more pass before they change again. The hold-off flags
cannot be read at the register interface, and ``STATUS.FREEZE`` shows the
freeze flags as in the base revision.

.. list-table:: Base and ECO revision
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - band enable
     - ``CTRL.ADAPT_EN and not freeze[k]``
     - ``CTRL.ADAPT_EN and not freeze[k] and not held[k]``
   * - first pass to update a band's taps after a freeze flag that gated
       only the pass of hop ``n``
     - hop ``n+1``
     - hop ``n+2``
   * - added registers
     - none
     - ``u_coef_wen.held[0]`` to ``u_coef_wen.held[7]``, ``clk``, core
       reset, reset value 0
   * - scan flops
     - 15,841
     - 15,849
   * - chain 3, layout r19
     - 1,032 flops
     - 1,040 flops
   * - other chains
     - as in section 5
     - the same as the base
   * - views
     - ``make aec-views``, ``build/aec/views``
     - ``make aec-eco-views``, ``build/aec_eco/views``

The supply drop and the port budgets of the two revisions are the same at
layout r19, and their clock arrivals agree to within 1 ps (section 2). In the
timing reports of the sign-off run of layout r19 the port slacks of the two
revisions differ by 2.6 ps at most (``scan_in[8]``, setup at the slow
corner). A core reset clears ``held`` with the other band state.
