=====================================
r06 to r15: RTL freeze, outline and sign-off
=====================================

1 RTL freeze
============

RTL freeze is declared at commit 5136da9, which registers each lane's and
the history's window read data once more (reason: sign-off setup failed by
0.262 ns at layout r05 on the window read path, ``runs/r04_r05_repair.rst``).
No file of ``rtl/``, ``model/``, ``tb/`` or ``design.json`` has changed
since. Coverage (90 % of lines and branches) is judged by the sign-off
command's coverage check, which ``make ci`` runs.

At freeze the outline was computed from the placed cell area after the flop
swap at 62 % (``doc/physical.rst``, section 1) and fixed in
``flow/floorplan.tcl`` (commit 34e52aa):

.. code-block:: text

   tclsh flow/floorplan.tcl fit 1878590
   channel_width 251.040 spine_height 402.205 die 3208.600 x 2011.165

The die is 3,208.6 um by 2,011.165 um, 6.45 mm2, with a core aspect of
1.61:1.

2 Runs
======

Each run is ``make aec-layout`` at the commit named, built in a folder of
its own (``AEC_BUILD``) with ``FLOW_THREADS`` of 5 to 8, and judged by the
sign-off command with ``-D aec_build=`` on that folder. r12 was built from a
copy of r11's folder with only the repair stage run again (``make
aec-route-repair``), since c72da8e changes only that stage's inputs; r14
was run again from the clock tree stage after its first try. Runs r06 to
r10 were made in an earlier session whose build folders are gone; their
figures below are those written down then, without report excerpts. r10
was a trial of the clock stage that decided nothing and has no figures
here.

.. list-table:: Runs after the freeze
   :header-rows: 1

   * - run
     - commit
     - change
     - sign-off result
   * - r06
     - 34e52aa
     - frozen outline, rows clear of the macros' wells
     - 25 checks passed; setup met (+0.359 ns), hold +0.041 ns; failed
       electrical (a delay line's address slew 0.609 ns against 0.5952,
       ``scan_in[4]`` without a buffer), ir (feed points of the old
       outline), drc (NBL.d 64 markers: 40 at y 804.5 to 804.8 above the
       south tier, 24 at y 1,206.2 below the north tier; NW.b1 10 markers)
       and stale pending rows; power 91.65 mW; gatesim 20 of 20; lvs,
       routing and antenna passed
   * - r07
     - d6137b8, aed22a1
     - feed points of the frozen outline; scan port buffers kept; slew
       repaired with sign-off's margin
     - ``--only`` slack and electrical: electrical 19 of 19; hold in shift
       mode at the fast corner -0.002 ns at ``u_axi_reset_sync.stage1``
   * - r08
     - 1198d3b
     - clock buffers for drifting SRAMs; a delay cell ahead of each reset
       synchronizer's first stage
     - ``--only`` slack: every figure met; failed only on the stale pending
       setup row
   * - r09
     - d3aaac8
     - a 3 um cell-free band along both long edges of the spine
     - flow only: worst setup slack +0.54 ns; its DRC-only run was cut off
       and has no result
   * - r11
     - dfa0f4d
     - SRAMs moved up the tree until they lead by 50 ps at both corners
     - whole run: see section 3
   * - r12
     - c72da8e
     - the repair stage reads wires scaled as sign-off scales them
     - whole run: SIGNOFF PASS, see section 4
   * - r13
     - 50d8c4b
     - a 35 % density cap beside ``aec_coef_wen``; registers moved off the
       unit's full clock leaves
     - stopped: see section 5
   * - r14
     - b8ba937
     - the cap made soft after global placement; leaf moves within one
       tree
     - sign-off could not read the DEF: see section 5
   * - r15
     - fd65523
     - the cap taken out after global placement
     - whole runs of both revisions: see sections 6 and 7

3 Layout r11
============

Flow: worst setup slack +0.30 ns, no hold violation, no router violation;
global routing left 19 gcell edges over their adjusted capacity by 20 tracks,
all with free tracks (``runs/r11_congestion.png``).

The whole sign-off run (``signoff run signoff/aec.toml -j 6 --record``)
failed only on four rows of ``signoff/pending`` under which nothing failed
any more; every figure met its limit:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 416 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the
             pending row aec:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  drc          3 of 5 items passed, 2804 s
           fail pending/rule/NBL.d: nothing fails under the pending row
             aec:drc:rule/NBL.d: remove the row
           fail pending/rule/NW.b1: nothing fails under the pending row
             aec:drc:rule/NW.b1: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row aec:record:
             remove the row
   figures: ... power_mw=92.182 period_ns=8 setup_slack_ns=0.019167
            hold_slack_ns=0.052304 ...
   SIGNOFF FAIL aec (not signed off): 27 passed; failed: drc, slack, record;
     not applicable: frozen, rebuilt, levels, faults

The four rows were removed. The band along the spine's edges cleared both
well rules. Setup was met, but thinly:

.. code-block:: text

   Startpoint: u_dtd.state[3]$_DFFE_PP0P_
   Endpoint: u_dtd.mac_y[8]$_DFFE_PP_
        1  158.8131    2.0436    1.6454    7.6447 ^ _126148_/Y (sg13g2_a22oi_1)
                                           0.0192   slack (MET)

The flow had this path at +0.30 ns. The repair read nominal wires, and
sign-off's slow corner takes the rules' capacitance times 1.12, which a
single-drive gate with 158 fF and a 2 ns slew turns into 0.28 ns. The ECO
revision built on r11 rerouted a neighbour and missed on the same path:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 645 s
           fail setup/func/slow_1p08V_125C: -0.000407 ns (at least 0),
             u_dtd.state[4]$_DFFE_PP0P_/Q to u_dtd.mac_y[8]$_DFFE_PP_/D;
             1 of 33568 endpoints miss, by 0.000407 ns in all

That ECO sign-off run was stopped after its slack check, and the fix went
into the repair stage (commit c72da8e): it now reads the extracted SPEF
scaled by 1.12 at the slow corner and by 0.88 at the fast one. On r11's
final layout that view gives +0.05 ns on this path, against sign-off's
+0.019.

4 Layout r12
============

The repair stage on r11's routed layout, reading wires scaled by 1.12 at
the slow corner and 0.88 at the fast one, resized 248 cells and added 9;
its scaled view's worst setup slack was +0.29 ns. The first whole sign-off
run on r12 was started before the four empty rows were taken out of
``signoff/pending`` and failed on them again; it was stopped and run once
more (``signoff run signoff/aec.toml -j 6 --record``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 638 s
   PASS  lvs          11 of 11 items passed, 1626 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 2508 s
           note: the kit's extra rules were not run: decks.extra_rules is
             false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2716 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aec: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record

Setup slack was +0.288 ns in functional mode at the slow corner, hold
+0.052 ns at the fast corner; the drop was 0.19 % on VDD and 0.14 % on VSS.
The ECO revision on r12 passed every check of its own run but the record,
which it could not yet compare:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aec_eco: run once with
             --record, and commit it
   SIGNOFF FAIL aec_eco (not signed off): 30 passed; failed: record

The own room check (``make aec-eco-room``) then failed on r12: 62.5 %
placement density in the region of ``aec_coef_wen``'s registers grown by
10 um, against the plan's 50 %, and one of the unit's four clock leaves
with seven sinks, one free under the fanout of 8 against the plan's two.
The ECO had still placed and routed its cells on r12 with none moved.

5 Layouts r13 and r14
=====================

r13 capped the density at 35 % in a 110 by 80 um box where r12's
placement had put ``aec_coef_wen``, and the clock stage moves registers of
other units off the unit's leaves until each has two free sinks. The
global placer kept the box at 19.2 %, but the legalizer took the capped
blockage as a hard one and emptied it; the unit's registers stood west of
it, in a region of 46.3 % of which the part outside the box held 52.4 %.
The cap at the mouth of channel 2 south (40 %) is as empty after
legalization at r12 and r14, the two layouts measured for it. r13's ECO stopped at band
3, where every net of the scan enable tree near ``adapt[3]`` drove eight
loads; the ECO script now buffers such a net beside its register (commit
6f7df4a). r13's sign-off runs were stopped.

r14 made the cap soft after global placement. Its first try moved two
registers off the unit's leaves onto a leaf behind a clock gate, which
would have changed their clock; the leaf moves now keep to one clock root,
and the clock stage was run again. Sign-off could not read r14's DEF:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 6 s
           error run: openroad exited with 1: [WARNING ODB-0003] ERROR
             (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has
             either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The soft blockage kept its density and was written with both. r15 takes
the blockage out after global placement instead.

6 Layout r15
============

Flow: worst setup slack +0.52 ns, no hold violation, no router violation;
global routing left 12 gcell edges over their adjusted capacity by 13
tracks, each with free tracks (``runs/r15_congestion.png``, picture
``runs/layout.png``). The CI run on a clean clone at commit 766cf4d built a
final DEF identical byte for byte to r15's, and passed in 22 min 51 s with
the sign-off runs sharing the machine.

Own scripts on the final layout: utilization 62.4 % after the flop swap;
``clk`` skew 0.115 ns slow and 0.138 ns fast; mean ``axi_clk`` less mean
``clk`` at the crossings +0.009 and -0.004 ns; SRAM lead 0.131 to 0.577 ns
at slow, 10 of 22 outside 150 to 250 ps; room for the ECO 44.2 % with two
free sinks on each of the unit's two leaves; 16 chains, scan shift passed;
the equivalence check proved the routed netlist equal to the RTL (exit 0), and found the
copy with one changed gate different (exit 1).

The whole sign-off run (``signoff run signoff/aec.toml -j 6 --record``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is
             false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 390 points of
             power.sources; VSS at the 390 points of power.sources
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 863 of 53548 compare points rest on 20000
             random cycles
   figures: ... power_mw=90.165 period_ns=8 setup_slack_ns=0.37773
            hold_slack_ns=0.066779 ...
   SIGNOFF PASS aec: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record

.. list-table:: Worst slack per mode and corner at r15 (sign-off reports)
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow 1.08 V 125 C
     - +0.378
     - +0.200
   * - func, typical 1.20 V 25 C
     - +2.061
     - +0.149
   * - func, fast 1.32 V -40 C
     - +2.464
     - +0.071
   * - shift, slow
     - +16.904
     - +0.200
   * - shift, typical
     - +19.582
     - +0.132
   * - shift, fast
     - +21.127
     - +0.067

The drop was 0.16 % on VDD and on VSS. The six mutant survivors are those
of ``doc/verification.rst``, section 7.

7 ECO revision on r15
=====================

The ECO (``make aec-eco-layout`` at commit 766cf4d) added 26 cells, moved
none and routed 59 nets again with no router violation; band 4 took a
buffer on its full scan enable net (``doc/eco.rst``, section 5). The own
checks (``make aec-eco-checks``) passed: 16 chains, chain 3 with 1,040
flops, scan shift through all 16, and the base's clock figures. The
equivalence check proved the routed ECO netlist equal to the patched RTL (exit 0) and found
the copy with one changed gate different (exit 1).

The whole sign-off run (``signoff run signoff/aec_eco.toml -j 4 --record``
with the base at r15):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 870 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed, 3401 s
           note: not a full proof: 861 of 53572 compare points rest on 20000
             random cycles
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.3592 hold_slack_ns=0.0668 ...
   SIGNOFF PASS aec_eco: 30 passed; not applicable: rebuilt, levels,
     faults, record

The goals report counts 26 cells added (at most 200) and none moved (at
most 0). Setup slack is +0.359 ns at the slow corner in functional mode,
0.019 ns less than the base; hold is as in the base. The drop was 0.16 % on
both rails.

8 Record
========

``runs/signoff.csv`` holds the figures that the runs on r15 and its ECO
wrote with ``--record``; a later run of either configuration is compared
with them (within 2 %).
