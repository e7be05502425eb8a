=====================================
Sanderling-AEC run table
=====================================

1 Runs
======

Each run that decided something has a record in this folder. Slack figures
are at the slow corner (1.08 V, 125 C) with 5 % derates and 0.24 ns setup
uncertainty unless a column says otherwise; before the clock tree, clocks are
ideal.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - std-cell area (mm2)
   * - r01
     - 2b5c02b
     - placement, four lanes
     - +0.16
     - 0.00
     - -0.34
     - not routed
     - not routed
     - 132,789 (synthesis)
     - 2.40 after the flop swap
   * - r01b
     - 2b5c02b
     - synthesis, two lanes
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 98,787
     - 1.54 before the flop swap
   * - r02
     - 2b5c02b RTL, two lanes
     - routed, five trials
     - +0.42
     - 0.00
     - +0.13 slow, +0.02 fast
     - under 30 tracks
     - 0
     - 98,750 (synthesis)
     - 1.88 after the flop swap
   * - r03
     - 7d9279f
     - routed and streamed
     - -0.23
     - -0.23
     - +0.16 slow, +0.07 fast
     - 22 tracks on 22 edges
     - 0
     - 98,362 (synthesis)
     - 1.87 after the flop swap
   * - r04
     - 2153c03
     - routed and streamed
     - -0.075 (sign-off)
     - not recorded
     - met (flow)
     - 13 tracks on 13 edges
     - 0
     - 98,362 (synthesis)
     - 1.87 after the flop swap
   * - r05
     - f246c7e
     - routed, repaired, streamed
     - -0.262 (sign-off)
     - -0.466 (sign-off)
     - met (sign-off)
     - not recorded
     - 0
     - 98,362 (synthesis)
     - 1.87 after the flop swap
   * - r06
     - 34e52aa
     - routed, repaired, streamed; frozen outline
     - +0.359 (sign-off)
     - 0.00 (sign-off)
     - +0.041 (sign-off)
     - not recorded
     - 0
     - 98,942 (synthesis)
     - 1.89 after the flop swap
   * - r07
     - aed22a1
     - routed, repaired, streamed
     - not recorded
     - not recorded
     - -0.002 shift, fast (sign-off)
     - not recorded
     - 0
     - 98,942 (synthesis)
     - not recorded
   * - r08
     - 1198d3b
     - routed, repaired, streamed
     - met (sign-off)
     - 0.00 (sign-off)
     - met (sign-off)
     - not recorded
     - 0
     - 98,942 (synthesis)
     - not recorded
   * - r09
     - d3aaac8
     - routed, repaired, streamed
     - +0.54 (flow)
     - 0.00 (flow)
     - met (flow)
     - not recorded
     - 0
     - 98,942 (synthesis)
     - not recorded
   * - r11
     - dfa0f4d
     - routed, repaired, streamed
     - +0.019 (sign-off)
     - 0.00 (sign-off)
     - +0.052 (sign-off)
     - 20 tracks on 19 edges
     - 0
     - 98,942 (synthesis)
     - 1.88 after the flop swap
   * - r12
     - c72da8e
     - r11 with the repair stage run again
     - +0.288 (sign-off)
     - 0.00 (sign-off)
     - +0.052 (sign-off)
     - 20 tracks on 19 edges
     - 0
     - 98,942 (synthesis)
     - 1.88 after the flop swap

   * - r13
     - 50d8c4b
     - routed, repaired, streamed; sign-off stopped
     - +0.66 (flow)
     - 0.00 (flow)
     - met (flow)
     - 13 tracks on 11 edges
     - 0
     - 98,942 (synthesis)
     - 1.89 after the flop swap
   * - r14
     - b8ba937
     - routed, repaired, streamed; DEF not readable by sign-off
     - +0.44 (flow)
     - 0.00 (flow)
     - met (flow)
     - 12 tracks on 11 edges
     - 0
     - 98,942 (synthesis)
     - 1.89 after the flop swap
   * - r15
     - fd65523
     - routed, repaired, streamed
     - +0.378 (sign-off)
     - 0.00 (sign-off)
     - +0.067 shift, fast (sign-off)
     - 13 tracks on 12 edges
     - 0
     - 98,942 (synthesis)
     - 1.89 after the flop swap
   * - r16
     - a4b99f2
     - routed, repaired, streamed; 0.8 ns transition limit
     - +0.21 (flow)
     - 0.00 (flow)
     - met (flow)
     - 31 tracks on 29 edges
     - 0
     - not counted
     - not measured
   * - a1
     - a4b99f2 and a region script
     - global route; double-talk unit held in the spine
     - not timed
     - not timed
     - not timed
     - 124,247 tracks on 45,357 edges
     - not routed
     - as r16
     - not measured
   * - a2
     - a4b99f2 and a cap
     - global route; density cap at the north mouth of channel 2
     - not timed
     - not timed
     - not timed
     - 48 tracks on 45 edges
     - not routed
     - as r16
     - not measured
   * - a3
     - a4b99f2 and the caps' release
     - global route; both mouth caps in global placement only
     - not timed
     - not timed
     - not timed
     - 37 tracks on 35 edges
     - not routed
     - as r16
     - not measured
   * - r17
     - d767bd8
     - routed, repaired, streamed; closing layout
     - +0.342 (sign-off)
     - 0.00 (sign-off)
     - +0.059 fast, both modes (sign-off)
     - 26 tracks on 25 edges
     - 0
     - 129,516 placed, fill aside
     - not measured

   * - r18a
     - 9369545, line gap 2.1 um
     - routed, repaired, streamed; not used
     - +0.53 (flow report)
     - 0.00 (flow report)
     - not timed
     - 28 tracks on 26 edges
     - 10 (and one antenna)
     - not counted
     - not measured
   * - r18
     - 9369545
     - routed, repaired, streamed; clock report faults
     - +0.304 (sign-off)
     - 0.00 (sign-off)
     - +0.053 fast, both modes (sign-off)
     - 35 tracks on 33 edges
     - 0
     - 127,780 placed, fill aside
     - not measured
   * - r19
     - e8fd913
     - routed, repaired, streamed; closing layout of release 1.0
     - +0.338 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast, both modes (sign-off)
     - 47 tracks on 45 edges
     - 0
     - 129,391 placed, fill aside
     - not measured
   * - r20
     - 00cc342, ``AEC_CORNER_RC=1``
     - routed, repaired, streamed; trial of the clock stage at sign-off's
       corner capacitance, not taken (no ECO revision, no whole sign-off)
     - +0.314 (sign-off ``--only slack,clocks``)
     - 0.00 (same run)
     - +0.055 fast (same run)
     - 27 tracks (flow's congestion report total; 47 at r19 by the same
       count)
     - 0
     - not counted
     - not measured

   * - r21
     - 9bcb73f, ``AEC_CORNER_RC=1``; routed stage of 9fe9b10 to 65db5d1
     - routed, repaired; trial of the routed clock stage, not taken
     - +0.43 (flow report)
     - 0.00 (flow report)
     - not read
     - not counted
     - 0
     - not counted
     - not measured
   * - r22
     - 65db5d1 (base stages), 5e08d1b (repair)
     - routed, repaired, streamed; candidate closing layout of release 1.1
     - +0.345 (sign-off ``--only slack,clocks,frozen``)
     - 0.00 (same run)
     - +0.029 fast, both modes (same run)
     - 13 tracks on 8 edges (congestion report; 47 on 39 at r19)
     - 0
     - 129,455 placed, fill aside
     - not measured

   * - r23
     - 65db5d1 (stages to routing, as r22), 03fb092 (repair)
     - routed, repaired, streamed; whole sign-off failed on port buffers
     - +0.301 (sign-off ``--only slack,clocks,frozen``)
     - 0.00 (same run)
     - +0.027 fast, shift (same run)
     - as r22
     - 0
     - 129,519 placed, fill aside
     - not measured

   * - r24
     - 65db5d1 (stages to routing, as r22), 4262eaa (repair); rebuilt
       byte for byte at b188f28
     - routed, repaired, streamed; closing layout of release 1.1
     - +0.301 (release run, ``make signoff SIGNOFF_FLAGS=--release`` at
       b188f28)
     - 0.00 (same run)
     - +0.062 fast, shift (same run)
     - as r22
     - 0 (same run; the kit's extra rules: 0 on both revisions)
     - 129,543 placed, fill aside
     - 2.04 (sign-off ``cell_area_um2``)

Runs r06 to r15 are recorded in ``r06_r15_freeze.rst``; r10 decided nothing
and has no row.
Runs r16, a1 to a3 and r17 are recorded in ``r16_r17_closure.rst``, and
r18a, r18, r19 and the trial r20 in ``r18_r19_release.rst``, and r21 to
r24 in ``r21_r22_r23_release_1_1.rst``.
