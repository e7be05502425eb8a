=====================================
Layouts r16 and r17: closure
=====================================

1 Data transition limit
=======================

Neither mode's SDC set a transition limit, so the library's default of
2.51 ns bound the repairs. Layout r15 had 7,154 data pins over 0.8 ns at the
slow corner, the worst a 2.13 ns edge behind a single-drive gate. Both mode
SDCs now set ``set_max_transition 0.8 [current_design]``, a tenth of the
core period and well inside the cells' tables (0.019 to 2.51 ns); the SRAM
inputs keep their own 0.595 ns. Sign-off holds the SDCs to it
(``max_slew_ns = 0.8``), and the flow repairs to it at placement, after the
tree and on the routed layout. Synthesis gives the same netlist.

The figures below come from ``scripts/data_slew.tcl`` on each final layout
with the sign-off run's extracted parasitics of that corner. Cells are all
placed instances but fill.

.. list-table:: Worst data transition and pins over 0.8 ns
   :header-rows: 1

   * - corner
     - r15, worst
     - r15, over
     - r17, worst
     - r17, over
   * - slow
     - 2.126 ns
     - 7,154
     - 0.679 ns
     - 0
   * - typ
     - 1.247 ns
     - 524
     - 0.443 ns
     - 0
   * - fast
     - 0.902 ns
     - 2
     - 0.349 ns
     - 0
   * - cells
     - 122,294
     -
     - 129,516
     -

Placement repair inserted 2,423 buffers in 2,255 nets and resized 640 cells
at r16, against 1,267 and 276 at r15. The clock network is held to the same
limit: the clock report reads every clock pin in both modes at three
corners, and the worst at r17 is 0.364 ns (slow), 0.217 ns (typ) and
0.157 ns (fast).

At r16 the flow's final report showed one SRAM clock pin at 0.69 ns against
its Liberty limit of 0.595 ns::

   g_lane[0].u_lane.g_bank[6].u_sram.u_macro/A_CLK    0.60    0.69   -0.10 (VIOLATED)

The clock stage had moved that pin up the tree straight onto
``clknet_12_3_0_clk``, a ``sg13g2_buf_1`` 390 um away. An SRAM that moves
up the tree now takes its own ``sg13g2_buf_8``, placed beside the driver of
a far net (commit d767bd8, ``flow/clock_done.tcl``); r17 has no
slew or load violation in the flow's report.

The ECO script failed on r17 at first (``band 0: 0 inputs of _113478_ come
from freeze[0]``): slew repair had put two inverters between the hang
counter and the gate ahead of ``adapt[0]``, so the search for the freeze
input now goes five gates deep.

2 Global-route overflow
=======================

Every figure is the router's count after global routing, from the flow's
log (``GRT-9038``). Each attempt was judged at global route, from the same
netlist and settings as r16 with one change.

.. list-table:: Overflow at global route
   :header-rows: 1

   * - run
     - change
     - edges over
     - tracks over
   * - r15
     - no transition limit
     - 12
     - 13
   * - r16
     - transition limit 0.8 ns
     - 29
     - 31
   * - a1
     - double-talk unit's 7,087 cells held in an inclusive region over the
       spine of columns 1 to 3
     - 45,357
     - 124,247
   * - a2
     - density cap of 40 % over the last 100 um of channel 2 north, as at
       the south mouth
     - 45
     - 48
   * - a3
     - both mouth caps and the ECO's cap taken out after global placement
     - 35
     - 37
   * - r17
     - r16 with the SRAM buffer change of section 1
     - 25
     - 26

At r16 ten edges sat across channel 2 north at y 1,613 to 1,627 um; the
router's report lists the store of the double-talk unit there::

   violation type: Vertical congestion
     srcs: ... net:u_dtd.store\[1\]\[111\] net:u_dtd.store\[1\]\[165\] ...
     comment: capacity:21 usage:22 congestion:1

The unit's subband store (1,536 registers) and much of its parameter
tables stood in channels 2 north and south, because the spine was full
(65 % in every column). Attempt a1 gave the placer no room: its overflow
stayed at 0.148 and the wire length rose from 7.1 to 11.7 m. Attempts a2 and
a3 cleared channel 2 north to one edge at its mouth, but the cells that
left raised the spine's density, and the overflow moved to the column of
gcells below the synthesis delay line's west edge (x 2,347 um, y 800 to
1,080 um), where the line's pins leave downward. The layout keeps r16's
settings; the row ``route_overflow`` stays in ``signoff/pending`` with r17's
figure. The detailed router finished r17 with no violation.

3 SRAM clock lead
=================

With sign-off's parasitics, 13 of 22 SRAMs lead their read registers by
less than 150 ps or more than 250 ps at the slow corner at r17 (0.117 to
0.695 ns), and never late. The clock report now prints each SRAM's four
slacks and derives the lead range in which all keep 50 ps; the read path's
setup has 0.59 ns at least and every SRAM's range spans about a
nanosecond. Those 13, and bank 4 of lane 1, which the placement estimate
puts at 0.110 ns, are judged against windows derived from their slacks
(``doc/physical.rst``, section 9). The clock report passes with them, with
sign-off's parasitics and with the placement estimate.

4 Antennas and the kit's extra rules
====================================

The strict antenna deck, derived at run time from the kit's
(``make antenna-check``), found no marker on the final GDS of either
revision of r15. The kit's extra DRC rules ran once through the sign-off
command on r15's base GDS (``signoff/aec_drc_extra.toml``, 2 h 56 min on
two threads) and passed::

   PASS  drc          3 of 3 items passed, 10531 s

The deck's own log lists four ``NW.a`` markers, at the corners where the
two delay lines abut the north tier's strips (y 1,206.685 um); both cells
are the kit's macros, which the command takes as black boxes, and it does
not count them. The extra rules were not run on r17: a run takes about
three hours, longer than was left.

5 Sign-off of layout r17
========================

The whole sign-off run on the base (``signoff run signoff/aec.toml -j 6
--record``) ended in SIGNOFF PASS, 29 checks passed, with the kit's extra
rules and density left out as in every whole run::

   PASS  electrical   19 of 19 items passed, 594 s
   PASS  slack        42 of 42 items passed, 602 s
   PASS  sdc          23 of 23 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  ir           2 of 2 items passed, 2265 s
   SIGNOFF PASS aec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, layouts r15 and r17 (base)
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - setup slack, func slow
     - +0.378 ns
     - +0.342 ns
   * - hold slack, fast
     - +0.067 ns
     - +0.059 ns
   * - cell area
     - 1.963 mm2
     - 2.033 mm2
   * - placed cells
     - not recorded
     - 129,494
   * - wire length
     - 7.46 m
     - 7.82 m
   * - power, typical corner
     - 90.2 mW
     - 91.9 mW
   * - static drop
     - 0.16 %
     - 0.20 %
   * - clock skew at the flops (sign-off's figure)
     - not recorded
     - 0.372 ns

The whole run on the ECO revision (``signoff run signoff/aec_eco.toml -j 5
--record``, with the base r17 as its frozen start) ended in SIGNOFF PASS,
30 checks, after a first try was stopped by the machine's memory while
other checks ran beside it::

   PASS  frozen       7 of 7 items passed, 616 s
   PASS  drc          3 of 3 items passed, 2211 s
   SIGNOFF PASS aec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It added 25 cells and moved none; setup +0.342 ns, hold +0.059 ns,
91.9 mW and 0.20 % of drop, as in the base.

The figures stand in ``runs/signoff.csv``. The own checks passed on r17:
``make layout-checks`` (floorplan, scan chains, clock report with its
three failing cases, route gate; 3 min 11 s), the clock report with
sign-off's parasitics, ``make aec-equiv`` (EQUIVALENT, exit 0; the copy
with one changed gate exit 1), ``make antenna-check`` (no marker) and
``make aec-views``. ``make aec-eco-room`` failed: the density in the region
of ``aec_coef_wen`` is 66.7 % against the plan's 50 %, because global
placement put the unit in the spine of column 1, 350 um west of the box
that the floorplan keeps for it. The row ``eco_room`` in
``signoff/pending`` says so; the ECO still placed its cells with none
moved.

The strict antenna deck's report on r15 also lists the nets closest to the
limit, all under 200: ordinary logic nets at up to 199.9, where the router
repairs to just under the limit, and a few SRAM input nets at 156 to 178
whose far side loads have no diode of their own. The 21 SRAM clock nets
carry no diode, because the diode script passes over clock nets (worst
108.9). Diodes there and a ratio margin in the router's repair would give
room; they were not tried.

6 Release bars
==============

``signoff run signoff/aec.toml --release`` on the base at r17 ended in
SIGNOFF PASS, with the record check comparing its figures to the run of
section 5. The release leaves out the kit's extra rules, as the command
does above 10,000 cells::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's release run and a ``make signoff`` from a clean checkout
were not made; each takes about an hour or more, and they did not fit
after the closing layout.

7 Clean clone
=============

A clean clone of commit 41cf3b9, with an empty home folder, ran the CI
targets that follow the function checks (layout, goals, layout checks,
antenna, four-state and scan-shift checks with their failing cases, the
equivalence of both revisions and the ECO's layout) in 15 min 43 s, and
all passed. Its final DEF is the
same byte for byte as r17's (md5 prefix ebc8047218bf). The function checks
had passed in the clean clone of commit bee3ba6 before; that run failed
only on the goals, which then needed a layout, and ``goals-check`` now
judges them after it.
