==================================================
Layouts r21 to r24: release 1.1 closing layout
==================================================

Release 1.0 (layout r19, commit baf8431) signed off with four rows in
``signoff/pending``. Release 1.1 works on three of them at their causes, on
the frozen RTL, and keeps 1.0's abstract. The RTL, reference model and
testbench did not change.

1 Pins and outline held
=======================

Up to r19 the pin placer put the signal pins where global placement
wanted them, so they moved from layout to layout. ``scripts/release_abstract.py``
wrote ``flow/abstract_1_0.def`` from r19's final DEF: the die, r19's rows,
the 22 SRAMs as placed and the whole PINS section. The floorplan step
creates every signal pin from it (layer, rectangle, place) and fixes it;
the step stops on a port that the file lacks or a pin that the netlist
lacks, and global placement stops if a pin has moved. The flow's own
global placement without pins is then skipped (all pins placed), and its
pin placer finds none to place.

Sign-off's frozen check on the base (``signoff/aec.toml``, ``[frozen]``
with the file as start) judges ports, pins, pin order, outline and
placement; the start holds only the SRAMs, so placement judges their
places. Runs, each ``signoff run signoff/aec.toml --only frozen`` with its
own ``--out``:

.. code-block:: text

   -D aec_build=<r19>          PASS  frozen  5 of 5 items passed, 81 s
   -D aec_build=<first pinned layout>
                               PASS  frozen  5 of 5 items passed, 89 s
   -D aec_build=<copy with in_valid moved 10 um, tests/cases/pin_moved.py>
                               FAIL  frozen  4 of 5 items passed, 94 s
     fail pins: 1 changes: in_valid (was Metal3 0.0 844.52 0.72 844.72,
                                     is Metal3 0.0 854.52 0.72 854.72)
   -D aec_build=<r22>          PASS  frozen  5 of 5 items passed, 69 s

A 10 um move keeps the pin order, so ``pin_order`` passed on the moved
copy; ``pins`` caught it. ``scripts/lef_compare.py`` found r22's LEF equal
to r19's in outline and pins (1 macro, 209 pins, 289 rectangles) and fails
on a copy with one rectangle moved (``make lef-compare-bad``).

2 Crossing
==========

At r19 ``axi_clk`` reached the crossing registers 0.188 ns ahead of ``clk``
at slow with sign-off's parasitics, because the clock stage balanced its
trunk at nominal wire capacitance (record ``r18_r19_release.rst``,
section 7). ``AEC_CORNER_RC=1`` is now the default. One trunk buffer moves
the crossing by about 0.12 ns at slow and 0.06 ns at fast, so the clock
stage tries a smaller buffer or a delay cell after the trunk or in place
of its last buffer and keeps the one that leaves the worse corner's gap
least. On r22's estimate the 15 buffers already gave -0.019 / +0.045 ns,
and no candidate did better. The routed stage (section 3) sizes the last
trunk cell again on extracted wires and takes it back where its routed
wires leave the crossing worse; at r21 it took ``sg13g2_buf_4`` to
``sg13g2_buf_8``, -0.005 / +0.092 to -0.074 / +0.068 ns, and at r22 it
tried ``sg13g2_buf_2``, which read +0.027 / +0.078 ns once routed, and put
the ``sg13g2_buf_4`` back.

At r23 the trunk's last cell is ``sg13g2_buf_2`` after the routed stage
(-0.023 / +0.056 ns on sign-off's parasitics). The hold at the crossing
registers, read at fast with those parasitics (``make
aec-limiting-paths``), is +0.164 ns from ``clk`` to ``axi_clk`` and
+0.152 ns from ``axi_clk`` to ``clk``, the same in both modes; at slow
+0.776 and +0.390 ns.

.. list-table:: Mean ``axi_clk`` less mean ``clk`` at the crossing registers (ns)
   :header-rows: 1

   * - layout, wires
     - slow
     - fast
   * - r19, sign-off's parasitics
     - -0.188
     - +0.016
   * - r22, the layout tool's extraction (routed stage's measure)
     - -0.048
     - +0.054
   * - r22, own extraction in the clock report (273 and 404 registers)
     - -0.048
     - +0.053
   * - r22, sign-off's parasitics
     - -0.066
     - +0.045
   * - r23, sign-off's parasitics and OpenROAD's extraction alike
     - -0.023
     - +0.056

3 SRAM clock leads on the routed wires
======================================

At r19 six SRAMs lay outside their windows, and r20 showed that the
capacitance alone does not close them: the leads fall by about 0.11 ns
once routed. ``flow/route_clocks.tcl`` runs at the head of the repair on
the routed layout. It judges each SRAM by the rule of ``doc/physical.rst``
section 9, which the clock report now applies as well (the window table
from r17's slacks is retired), and for up to ten rounds moves the SRAM's
own buffer to another tree net or sizes it, sizes a late SRAM's repeaters,
routes the touched nets again and measures the change, taking it back
where the lead came out further from the aim or a transition over 0.506
ns.

The stage went through four versions on trial layout r21 and r22's base,
each run with ``make aec-route-repair``.

.. list-table:: SRAMs outside their windows after the routed stage (own extraction)
   :header-rows: 1

   * - version
     - layout
     - before
     - after the stage
     - after the repair
   * - moves foreseen from the driver's arrival
     - r21
     - 12
     - 5
     - 2; the repair's slew fixes rebuilt two SRAM clock nets
   * - changes taken back, repair kept off the clock cells
     - r21
     - 13
     - 1
     - 1 (lane 0 bank 0, 0.285 ns)
   * - the same
     - r22
     - 15
     - 6
     - 6
   * - foreseen from the net's pin nearest to the buffer, reach 150 um,
       repeaters sized, nets up the tree looked for 375 um away
     - r22
     - 15
     - 4
     - 4

A probe on r22 moved lane 0 bank 2's buffer to its parent net alone: the
foreseen lead was 0.258 ns and the routed result 0.212 ns; sizing that
buffer to ``sg13g2_buf_2`` was foreseen at 0.163 ns on the unchanged wires
and read 0.164 ns after routing. Single changes are foreseen to within
50 ps; several changes in one round on nets of one branch disturb each
other, which the next round's measure catches.

The case ``tests/cases/sram_clock_late.tcl`` moves lane 0 bank 3's buffer
on the final r22 layout to the nearest ``clk`` leaf and routes it: the
clock report fails on it (-0.327 ns at slow, ``make aec-sram-late-bad``),
and the routed stage run on it brings the SRAM back to 0.174 ns in one
move (``make aec-sram-late-fix``).

With sign-off's parasitics five SRAMs stayed outside at r22 (lane 0 banks
5 and 6, lane 1 banks 0 and 2, history bank 0), against four on the
stage's extraction (lane 0 bank 6, lane 1 banks 1 to 3). The two
extractions differ by up to 0.048 ns on these leads, more than the stage's
15 ps guard.

Sign-off extracts with OpenROAD from the same rules; the stage used the
layout tool's own extraction. OpenROAD's extraction of r22's final DEF,
scaled as sign-off scales it, gave the clock report every SRAM lead and
the crossing exactly as sign-off's parasitics did (22 of 22 leads equal to
the ps). Three changes followed, judged on trial layout r23, which is
r22's routed base with the routed repair run again:

* The stage and the clock report's own extraction write the layout as DEF
  and extract it with OpenROAD (``flow/extract_def.tcl``), about 45 s a
  round.
* Lane 0 bank 6 read 0.107 ns with a delay cell as its buffer and
  0.357 ns with ``sg13g2_buf_2`` (a probe sizing the buffer on r23's
  wires), so no size of the buffer alone lands inside. Where no net or size
  of the buffer does better, the stage now sizes the buffer and its
  repeaters together; a size was also refused for the input transition,
  which a size does not change, and that check now leaves the input out.
* The hold repair raised lane 1 bank 2's input hold slack, so its window's
  lower bound fell from 0.274 to 0.227 ns, into the plan, which left its
  0.296 ns lead outside. The rounds now run once more after the repair.

.. list-table:: SRAMs outside their windows at r23
   :header-rows: 1

   * - point
     - outside
   * - before the stage (OpenROAD extraction)
     - 13
   * - after round 4 of the stage
     - 0
   * - after the repair, before the second rounds
     - 1
   * - after the second rounds
     - 0
   * - clock report, own extraction
     - 0 (``CLOCK REPORT PASSED``)
   * - clock report, sign-off's parasitics (``--only slack,clocks,frozen``)
     - 0 (``CLOCK REPORT PASSED``), crossing -0.023 / +0.056 ns

The row ``sram_clock_lead`` leaves ``signoff/pending``. On r23 the case of
``tests/cases/sram_clock_late.tcl`` failed the report (-0.320 ns) and the
stage run on it brought the SRAM back, the report then passing.

4 Room for the ECO
==================

The released cap on a fixed box was replaced by padding the cells within
20 um of ``aec_coef_wen``'s registers, wherever placement puts them, before
every legalization (``flow/eco_room_pad.tcl``; ``doc/physical.rst``
section 8). The padding does not survive in the database: a padded
placement written and read again had its gaps closed by the next
legalization, so each stage pads again. At r22 the region holds 36.9 %
after legalization and 38.0 % at the end, with three leaves of six sinks;
the row ``eco_room`` is closed.

5 Hold on the routed layout
===========================

At r22 with the repair's hold margin just under zero, sign-off's fast
corner read +0.004 ns on a scan path into ``u_dtd.gain`` (``--only
slack,clocks,frozen``). The repair now takes hold to 20 ps on the
extracted wires; the same run then read +0.029 ns at fast and +0.345 ns
of setup.

6 Whole sign-off of r23
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
55eb6ce (a fresh folder beside the project, ``build`` linked to an empty
folder under /var/cache, an empty HOME), started at 09:32 on 2026-12-25.
Its final DEF equals r23's byte for byte (``cmp``). Both sign-offs failed
on one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 637 s
         port_buffers 18 ports meet logic with no buffer or pad between:
         s_axil_araddr[3], s_axil_araddr[4], s_axil_araddr[6],
         s_axil_awaddr[6], s_axil_awvalid and 13 more
   SIGNOFF FAIL aec (not signed off): 29 passed; failed: electrical
   SIGNOFF FAIL aec_eco (not signed off): 29 passed; failed: electrical

Every other check passed in both revisions, the frozen checks included
(the base against release 1.0's abstract, 0 changes on all five items;
the ECO revision against r23's base, 27 cells added, none moved). The
flow buffers every port at placement (93 input buffers), but at r23 the
repair after the clock tree took out 18 of them on the AXI4-Lite inputs
(``s_axil_awvalid``'s buffer, a ``rebuffer`` cell after the slew repair at
placement, is gone in ``4_cts.def``); at r19 they stayed. The repair on
the routed layout now gives each input port that drives logic a buffer
again ahead of its logic loads, leaving any antenna diode on the port's
net. The result is layout r24, r23's base with the routed repair run
again.

.. list-table:: Figures of the whole sign-off of r23 (both revisions within 1 ps or 0.03 mW of each other)
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, func slow / typ / fast
     - +0.301 / +2.336 / +2.633 ns
     - +0.301 / +2.336 / +2.633 ns
   * - hold slack, func slow / typ / fast
     - +0.159 / +0.112 / +0.074 ns
     - +0.159 / +0.112 / +0.074 ns
   * - hold slack, shift slow / typ / fast
     - +0.130 / +0.062 / +0.027 ns
     - +0.130 / +0.062 / +0.027 ns
   * - power, workload at typ
     - 93.26 mW
     - 93.28 mW
   * - worst data transition, slow
     - 0.673 ns
     - 0.673 ns
   * - placed cells
     - 129,519
     - 129,546
   * - static drop
     - 0.23 %
     - 0.23 %

7 Release 1.0 against 1.1
=========================

The table compares release 1.0 (r19, the sign-off runs of its release,
``runs/r18_r19_release.rst``) with 1.1's layouts: r23's whole sign-off for
both revisions, r24's sign-off with ``--only
electrical,slack,clocks,frozen`` for the base, and the clock report with
each run's parasitics. r24 differs from r23 by 24 port buffers; its
clock figures equal r23's to the ps.

.. list-table:: Release 1.0 and 1.1, base and ECO revision
   :header-rows: 1

   * - figure
     - 1.0 base (r19)
     - 1.0 ECO
     - 1.1 base (r24; r23 where marked)
     - 1.1 ECO (r23)
   * - setup, func slow / typ / fast (ns)
     - +0.338 / +2.343 / +2.634
     - +0.337 worst
     - +0.301 / +2.336 / +2.633
     - +0.301 / +2.336 / +2.633
   * - hold, func slow / typ / fast (ns)
     - +0.225 / +0.129 / +0.046
     - +0.046 worst
     - +0.159 / +0.112 / +0.074
     - +0.159 / +0.112 / +0.074
   * - hold, shift slow / typ / fast (ns)
     - +0.225 / +0.129 / +0.046
     - not kept
     - +0.159 / +0.112 / +0.062
     - +0.130 / +0.062 / +0.027
   * - power, workload at typ
     - 90.54 mW (clock 26.78)
     - 90.57 mW
     - 93.26 mW (clock 29.26)
     - 93.28 mW (r24 ECO)
   * - worst data transition, slow / typ / fast (ns)
     - 0.713 / 0.224 / 0.170
     - not kept
     - 0.673 / 0.209 / 0.147
     - 0.673 / 0.209 / 0.147
   * - worst clock pin transition, slow (ns)
     - 0.261
     - not kept
     - 0.439
     - passed, figure in the lane log only
   * - ``clk`` skew at the flops, slow / fast (ns)
     - 0.370 / 0.129
     - as base
     - 0.427 / 0.167
     - as base
   * - ``clk`` insertion at the flops, slow (ns)
     - 2.554 to 2.923
     - as base
     - 2.587 to 3.014
     - as base
   * - crossing, ``axi_clk`` less ``clk``, slow / fast (ns)
     - -0.188 / +0.016
     - as base
     - -0.023 / +0.056
     - as base
   * - SRAM lead, slow (ns); outside the window
     - -0.062 to 0.723; six
     - as base
     - 0.178 to 0.478; none
     - passed (lane log)
   * - ECO room, density; leaves
     - 62.4 %; four of 5 sinks
     - used: 26 cells added, 0 moved
     - 38.2 %; three of 6 sinks
     - used: 27 cells added, 0 moved
   * - global route overflow
     - 47 tracks on 39 edges (congestion report's count)
     - as base
     - 13 tracks on 8 edges
     - as base
   * - placed cells
     - 129,391
     - 129,417
     - 129,543 (r23: 129,519)
     - 129,546
   * - static drop
     - 0.19 %
     - not kept here
     - 0.23 %, r23
     - 0.23 %

The losses and their causes, as far as they were traced:

* Setup falls by 37 ps on the same class of path (``u_dtd.state`` into
  the suppressor's low band sums at slow), and the loss is in the clock,
  not the data. Two timing sessions on r19's and r24's final databases,
  each loading the libraries, constraints and sign-off's SPEF as
  ``scripts/limiting_paths.tcl`` does (func, slow) and then running
  ``report_checks``, give the worst path of each:

  .. list-table:: Worst setup path at slow, func mode (ns)
     :header-rows: 1

     * - part of the path
       - r19, ``state[4]`` to ``low_im[32]``
       - r24, ``state[3]`` to ``low_re[33]``
     * - launch clock at the register
       - 2.920
       - 3.045
     * - data, clock pin to D
       - 6.765
       - 6.652
     * - capture clock less the period
       - 2.529
       - 2.536
     * - reconvergence credit
       - 0.077
       - 0.061
     * - setup time
       - 0.343
       - 0.354
     * - slack
       - +0.337
       - +0.306

  The data path is 0.113 ns faster at r24, but ``u_dtd``'s leaf arrives
  0.125 ns later while the suppressor's leaves arrive as at r19, and the
  two share less of the tree (16 ps less credit). The later leaf belongs
  to the tree built from buffers alone (next item). Sign-off's own worst
  path at r24 is ``state[3]`` to ``low_re[31]`` at +0.301 ns, which read
  +0.539 ns at r19.
* Hold at fast in functional mode rises (+0.046 to +0.074 ns) with the
  routed repair's 20 ps hold margin; in shift mode the least is the
  ``axi_rst_n`` input into its synchronizer (+0.062 ns at r24, +0.027 ns
  at r23 before its port buffer came back).
* Power rises by 2.7 mW, 2.5 mW of it in the clock network, and that is
  the tree builder's choice of cells. At r24 it built ``clk``'s tree from
  buffers alone and reported that this adds 38 % to the tree's latency;
  at r19 it mixed in inverters. Sign-off's per-instance power of the
  clock network (``power/instances.tsv`` of r19's release run and of
  r24's ``--record`` run) gives the split below. The flow sets no cell
  list for the tree, and what made the builder choose differently for
  the new placement was not traced.

  .. list-table:: Clock network by cell, workload at typ
     :header-rows: 1

     * - cells
       - r19 (1.0)
       - r24 (1.1)
     * - ``sg13g2_buf_2`` / ``sg13g2_buf_4``
       - 1,780 / 112 (12.43 mW)
       - 491 / 2,338 (21.27 mW)
     * - ``sg13g2_inv_1`` to ``sg13g2_inv_16``
       - 1,549 (6.34 mW)
       - none
     * - ``sg13g2_buf_8`` / ``sg13g2_buf_16``
       - 298 / 69 (7.81 mW)
       - 398 / 81 (7.71 mW)
     * - others (``sg13g2_buf_1``, clock gates, delay cells)
       - 62 (0.18 mW)
       - 87 (0.27 mW)
     * - all clock network cells
       - 3,870 (26.78 mW)
       - 3,395 (29.26 mW)
* ``clk``'s skew and latest insertion at slow grow by 57 and 91 ps with
  the tree of the new placement; sign-off's port skew stays under its
  limits (0.249 ns against 0.5).
* The worst clock pin transition rises from 0.261 to 0.439 ns at slow, at
  the input of the tree buffer ``clkbuf_9_3_0_clk`` (0.440 ns at r22
  already), and stays under the 0.8 ns limit. A timing session on r24's
  final database with sign-off's slow SPEF shows the cause: the tree net
  ``clknet_8_1_0_clk`` is driven by an ``sg13g2_buf_1`` and carries,
  besides that buffer 280 um away, the own buffers of two SRAMs that the
  clock stages moved onto it (``sram_clock44855`` and ``sram_clock44857``,
  0.068 pF in all). The moves judge the SRAM's clock pin, which stays
  sharp behind its ``sg13g2_buf_8``, and not the transition on the tree
  net they join.

8 Runs
======

.. list-table:: Layouts of this record
   :header-rows: 1

   * - layout
     - commit and command
     - result
   * - r21
     - 9bcb73f with ``AEC_CORNER_RC=1`` and the first trunk step, then
       ``make aec-route-repair`` four times as the routed stage grew
       (commits 9fe9b10 to 65db5d1); 6 threads
     - trial of the routed stage, not taken; crossing -0.074 / +0.068 ns
       on the stage's extraction; one SRAM outside at the end
   * - r22
     - 7803a5b with the stage of 65db5d1 (the base stages as at 65db5d1),
       repair again at 5e08d1b; ``make aec-layout FLOW_THREADS=6``, about
       7 min
     - global route 13 tracks over on 8 gcell edges (the congestion
       report's count, 47 on 39 at r19), 0 router violations in routing
       and repair; sign-off ``--only slack,clocks,frozen``: setup +0.345,
       hold +0.029 ns, frozen against 1.0 passed; candidate closing
       layout of release 1.1
   * - r22 ECO
     - ``make aec-eco-synth aec-eco-layout`` on r22
     - 27 cells added, 61 nets routed again, 0 router violations
   * - r23
     - r22's stages up to routing, then ``make aec-route-repair
       FLOW_THREADS=6`` at 03fb092 (about 11 min)
     - 0 router violations; sign-off ``--only slack,clocks,frozen``:
       setup +0.301 ns, hold +0.027 ns (shift, fast), frozen against 1.0
       passed; clock report passed with sign-off's parasitics; ECO room
       38.2 %; candidate closing layout of release 1.1
   * - r23 ECO
     - ``make aec-eco-synth aec-eco-layout`` on r23
     - 27 cells added, 61 nets routed again, 0 router violations
   * - r23, whole sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 55eb6ce,
       09:32 on 2026-12-25; the lanes' last steps (strict antenna deck,
       well rules) were stopped at 11:05 for r24, so r23 has no result of
       either and both lanes ended as failed
     - final DEF equal to r23's; both sign-offs FAIL on ``port_buffers``
       alone (section 6); the lanes' own checks passed as far as they ran
       (clock report and ECO room with sign-off's parasitics, both
       equivalence proofs and their failing cases, the late-SRAM cases,
       route gate, views)
   * - r24
     - r23's stages up to routing, then ``make aec-route-repair
       FLOW_THREADS=8`` at 4262eaa (about 12 min)
     - 24 input ports buffered again; sign-off ``--only
       electrical,slack,clocks,frozen``: all passed, setup +0.301 ns, hold
       +0.062 ns (shift, fast); clock report passed with sign-off's
       parasitics, every SRAM lead and the crossing as at r23 to the ps;
       ECO room 38.2 %; 129,543 placed cells; closing layout of release
       1.1
   * - r24 ECO
     - ``make aec-eco-synth aec-eco-layout`` on r24; ``signoff run
       signoff/aec_eco.toml --only electrical,slack,clocks,frozen,goals``
     - 27 cells added, none moved, 69 nets routed again (sign-off's
       count), 0 router violations; frozen (7 items), electrical, slack
       (setup +0.301, hold +0.062 ns) and clocks passed; goals failed
       because that ``--only`` left out the bench and placement checks
       whose figures it judges, so the run ended ``SIGNOFF FAIL`` for want
       of figures, not on a finding
   * - CI
     - ``.ci/run`` in a clean clone of ba2e30e with an empty HOME, started
       11:06:54
     - exit 0 in 51 min 15 s; its final DEF equals r24's byte for byte;
       clock report passed on its own extraction, the late-SRAM cases,
       route gate, ECO room and both equivalence proofs passed

``runs/r24_layout.png`` shows the closing layout, drawn from r24's final
DEF by ``flow/picture.tcl`` (cells and SRAMs, no wires). r22 to r24 share
one global route, drawn in ``runs/r22_congestion.png``, and
``runs/r22_layout.png`` shows r22's placement, which r23 and r24 keep but
for the routed repair's cells.

9 Release runs on r24
=====================

Each run below has its own output folder and pinned threads, and none ran
beside another large run except the two extra-rules runs.

**Record.** ``runs/signoff.csv`` held r19's figures, and power (93.26
against 90.54 mW) and wire length (7.33 against 7.60 mm) lie more than
2 % away, so the release bars would fail on them. The checks whose
figures moved were run with ``--record`` on r24 and its ECO revision at
commit 8a7fe52, side by side, from 12:49 on 2026-12-25 (``signoff run
signoff/aec.toml --only placement,routing,power,slack --record -j 4``,
and the same with ``signoff/aec_eco.toml``), and the file was committed
at ddc1f1b. The other recorded figures (bench, synthesis size, timed
endpoints, exceptions) do not depend on the layout and stayed.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 34 s
   PASS  slack        42 of 42 items passed, 552 s
   PASS  routing      6 of 6 items passed, 755 s
   PASS  power        4 of 4 items passed, 829 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2.0384e+06 wire_length_um=7.3269e+06
            power_mw=93.259 ... setup_slack_ns=0.30147 hold_slack_ns=0.062164

The ECO revision's run passed the same four checks (setup +0.301 ns, hold
+0.062 ns, 93.28 mW). Each ended ``SIGNOFF PARTIAL``, as an ``--only``
run does.

**Extra rules.** ``signoff run signoff/aec_drc_extra.toml --only drc -j 2
-D aec_build=...`` on r24's and the ECO revision's final GDS at commit
8a7fe52, side by side, from 12:49 (about 23 GB together, beside the two
short record runs above):

.. code-block:: text

   r24      PASS  drc  3 of 3 items passed, 9922 s
   r24 ECO  PASS  drc  3 of 3 items passed, 9826 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The reports of the front-end, back-end and extra decks hold no marker on
either GDS. The well deck's report holds the 4,128 NW.b1 markers inside
the SRAMs' outlines that sign-off does not count (README, section 1); the
kit's well tables on the GDS as streamed run in ``make signoff``.

**Release run.** ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit b188f28 (a fresh folder beside the project, ``build``
linked to an empty folder under /var/cache, an empty HOME), started at
15:34:55 once the extra-rules runs had ended. It rebuilt both revisions
from the RTL. Both final DEFs equal r24's byte for byte (``cmp``), and
both GDS equal r24's apart from their time stamps (``scripts/gds_same.py``:
16,745,231 and 16,748,063 records equal, 289 time stamps differ). The
base lane's sign-off ran with the release bars:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=2.0384e+06 wire_length_um=7.3269e+06 power_mw=93.259
            period_ns=8 setup_slack_ns=0.30147 hold_slack_ns=0.062164 ...
   SIGNOFF PASS aec: 31 passed; not applicable: rebuilt, levels, faults

The ECO lane's sign-off ran beside it and was killed for want of memory at
16:12 (the machine's 47 GB were full, ``Out of memory: Killed process
19096 (python3)``, anon-rss 13.2 GB), after 16 of its checks had passed.
The lane went on with its other steps, and the target ended with exit
status 1 on that step alone (``lane eco failed: signoff run
signoff/aec_eco.toml -j 6 --release``). The same command then ran alone in
the same clone on the same files, with its own ``--out``, from 16:51:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 554 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=98714 ... power_mw=93.283 period_ns=8
            setup_slack_ns=0.30146 hold_slack_ns=0.062231 timed_endpoints=75388 ...
   SIGNOFF PASS aec_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 42 min alone with 6 threads, from 16:51:38 to 17:33:36. The make
target itself ended at 17:34:11 after 119 min 16 s (lanes 6,263 s). The
machine's memory in use, sampled every 30 s, reached 47.9 GB at 16:12
with both sign-offs running; with the ECO sign-off running alone beside
the lanes' last steps it peaked at 31.8 GB.

Every own step of both lanes passed, each with its failing case: the
floorplan and scan-chain checks, the clock report with sign-off's
parasitics (no SRAM outside, the crossing and the transitions within
their limits) and its three failing cases, the late-SRAM case and its
fix, the route gate, the four-state check (702 passed), the scan shift
through all 16 chains in both revisions, the ECO room (38.2 %, two free
sinks on each of three leaves), equivalence of both routed netlists with
their RTL, both revisions' views with each mode SDC read back at each
corner, the LEF comparison's failing case, the strict antenna deck (no
marker in either revision) and the well rules with the SRAMs whole (no
marker). Since c005c75 ``make signoff`` starts the ECO revision's
sign-off only when the base's has ended, so that the two no longer peak
together; that order has not yet run whole.

**CI.** ``.ci/run`` in a clean clone of 6b01fef with an empty HOME, started
17:36:48: exit 0 in 41 min 1 s, its final DEF equal to r24's byte for byte.

10 Open items
=============

Release 1.1 is made at commit b188f28 on r24. What stays open:

* ``route_overflow`` in ``signoff/pending``: 13 tracks over on 8 gcell
  edges after global routing (r19: 47 on 39), the router ending with no
  violation. It was not asked for again at 1.1.
* ``make signoff`` in the order of c005c75 (the ECO revision's sign-off
  after the base's) has not run whole. The release's ECO sign-off ran
  after the base's only because its lane's run was killed and the same
  command was started again alone.
* Against 1.0, setup falls by 37 ps, power rises by 2.7 mW and ``clk``'s
  skew by 57 ps at slow, from the tree that the tree builder made of
  buffers alone for the new placement (section 7). What made it choose so
  was not traced, and the flow still gives it no cell list.
* The block's worst clock transition (0.439 ns at slow) is on a tree net
  driven by an ``sg13g2_buf_1`` that two SRAM buffers were moved onto;
  the clock stages do not judge the nets they join
  (``doc/design_review.rst``, CL-12).
* Density was not checked and the block holds no fill; sign-off's RTL
  check rests 863 compare points of the base on random cycles (the own
  equivalence proof is full).

