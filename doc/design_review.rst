=====================================
Sanderling-AEC design review
=====================================

1 Findings
==========

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. The table lists each fault found, the
fix taken into the specification, and the test or run that covers it. Run
names refer to the testbench runs of the verification plan
(``doc/verification.rst``) and to the run records in ``runs/``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A frozen band still added the step to each tap and filtered with the
       result, so the output used taps that were never stored.
     - high
     - One enable bit per band gates both the update term in every lane and
       the bank write enables (specification 2.6, 2.9).
     - bench ``doubletalk``: frozen band bit-exact against the model, taps
       read back unchanged
   * - DR-02
     - Columns 0 and 4 needed 78 % and 90 % density against a 62 % plan.
     - high
     - Suppressor in column 2, analysis over columns 0 and 1, synthesis over
       columns 3 and 4, lanes spread through their channels.
     - floorplan check per column; placement run
   * - DR-03
     - An asynchronous reset of one domain changed flops inside the other
       domain's setup window, leaving a mixed word or an unanswered AXI
       transfer.
     - high
     - Synchronizers assert and release each internal reset on a clock edge;
       each domain sees the other's reset through a synchronized flag; an
       access in flight ends with SLVERR; minimum length 16 ``clk`` cycles.
     - bench ``resets`` and ``reset_phases``
   * - DR-04
     - ``in_ready`` fell only during a pass, so an output stall let a third
       hop overwrite the hop store, and bursts missed the deadline.
     - medium
     - ``in_ready`` follows the hop store; a hop's last sample is accepted
       only when its pass can start at once.
     - bench ``stalls``; ``FIGURE hop_cycles``
   * - DR-05
     - A shadowed window used the previous address and data, and
       back-to-back passes starved it.
     - medium
     - Window registers are not shadowed; an access latches its fields at
       start and is served before the next pass.
     - bench ``regs``: access during a pass and during back-to-back passes
   * - DR-06
     - With two lanes the new sample overwrote ``x[n-512]`` after the first
       walk, so the second microphone pair's tap 511 used the wrong sample.
     - medium
     - The new sample is written after the band's last walk.
     - every bench run at two lanes, the package setting; ``make
       bench-4lanes`` for the four-lane walk order
   * - DR-07
     - Channel 2 north had to carry about 1,000 register outputs, 282 bank
       signals and the clock trunk through about 610 tracks.
     - medium
     - ``aec_regs`` is placed in the column 2 spine; only AXI port wires use
       the channel.
     - global route congestion map of channel 2
   * - DR-08
     - A separate ``axi_clk`` tree is about 1.5 ns shorter than the ``clk``
       tree, so every transfer from AXI to core missed hold.
     - medium
     - A placed delay trunk at the ``axi_clk`` root; mean arrivals at the
       crossing registers within 100 ps at slow and fast.
     - own arrival script on the routed layout; sign-off hold
   * - DR-09
     - The outline was sized from plain synthesis, before the scan flop swap.
     - medium
     - The outline is sized from the area after the flop swap.
     - floorplan check: utilization after the swap
   * - DR-10
     - A 512-tap full-scale sum reaches 2^40 and wrapped a 40-bit
       accumulator.
     - low
     - 42-bit accumulators with one saturation on conversion to the error.
     - bench ``regs``: full-scale taps and reference through the window
   * - DR-11
     - Synthesis needs 504 or more single-port accesses per hop, more than
       planned.
     - low
     - 512 accesses in two halves of 289 cycles; with two lanes the first
       microphone pair is synthesized beside the second pair's walks, and
       the pass takes 8,855 or 8,856 cycles.
     - bench ``workload`` and ``stalls``: ``FIGURE hop_cycles``
   * - DR-12
     - The 256x32 macros' Metal4 supply pins met no strap.
     - low
     - A Metal5 macro grid over each 256x32.
     - sign-off grid and macros checks

2 Second review
===============

A second reading of the plan found the cases below. Each was taken into the
specification before the units were written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - Nothing cleared the memories after reset. Random taps gave an error
       that the double-talk detector could take for near-end speech,
       freezing bad taps for good.
     - high
     - Every core reset is followed by a 512-cycle clear of all 22
       memories, during which the input is not ready and window accesses
       wait.
     - bench ``framing``: random memories at start, window reads of zero,
       output bit-exact
   * - DR-14
     - The output was not paced by the input, so with a late first input the
       delay in time settled at 68 samples while sample counts said 72.
     - high
     - Output frame ``j`` is released only after input instant ``j`` has been
       accepted.
     - bench ``framing``: late first input with ``out_ready`` held high
   * - DR-15
     - Skew between the ``clk`` and ``axi_clk`` pins had no budget, so hold
       between the domains could fail in the chip after a clean block
       sign-off.
     - medium
     - The integration notes allow 100 ps between the pins; the constraints
       add it to the uncertainty between the two clocks in both directions.
     - sign-off slack with the added uncertainty; chip-level check stated in
       the integration notes
   * - DR-16
     - With the 12-frame framing allowance counted on top of a 63-sample
       filterbank delay, the impulse peaked at 69 samples: the overlap-add
       completes positions 60 samples behind the newest input.
     - high
     - The filterbank delay is 60 samples and twelve zero frames lead, which
       gives exactly 72.
     - bench ``workload`` and ``framing``: impulse at the ports,
       ``FIGURE latency_samples``
   * - DR-17
     - A core reset between the tags of one instant left the microphones one
       sample apart for good.
     - medium
     - An instant is tags 0 to 4 in order; after a core reset and after a
       tag error the input discards samples until the next tag 0.
     - bench ``framing``: reset after each tag position

3 Layout results
================

The physical findings were checked on the layout at RTL freeze. The figures
come from layout r15 (``make aec-layout`` at commit fd65523) and its
sign-off run (``runs/r06_r15_freeze.rst``).

.. list-table:: Physical findings at layout r15
   :header-rows: 1
   :widths: 8 46 46

   * - id
     - what the run shows
     - open
   * - DR-02
     - Column utilization after the flop swap 61.3 % to 64.3 %
       (``scripts/check_floorplan.tcl``), 62.4 % in all.
     - none
   * - DR-07
     - Channel 2 north holds 6,713 cells: 1,093 registers of the
       double-talk unit, 434 of the history, 219 clock buffers, the nine
       buffers of the ``axi_clk`` delay trunk and only 6 registers of
       ``aec_regs``.
       Global routing leaves 12 gcell edges over their adjusted capacity by
       13 tracks, each with free tracks; one is at the north mouth of
       channel 2, the others where the south tier meets the spine at
       channels 2 and 3 (``runs/r15_congestion.png``).
     - the overflow, listed in ``signoff/pending`` as ``route_overflow``
   * - DR-08
     - Mean ``axi_clk`` less mean ``clk`` arrival at the crossing registers
       +0.009 ns slow and -0.004 ns fast (``scripts/clock_report.tcl``).
     - none
   * - DR-09
     - The outline was fixed at RTL freeze from the placed area after the
       flop swap (``doc/physical.rst``, section 1).
     - none
   * - DR-12
     - Sign-off's grid and macro checks pass with the Metal5 macro grids.
     - none

4 Closure findings
==================

A reading of the constraints, floorplan, congestion map and run records
after layout r15 found the items below. Each was taken at its cause on the
frozen RTL. The closing layout was r17 with its ECO revision
(``runs/r16_r17_closure.rst``) until CL-06 moved the macros apart, then
r19 for release 1.0 (``runs/r18_r19_release.rst``); r24 is the closing
layout of release 1.1 (``runs/r21_r22_r23_release_1_1.rst``).

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 8 34 26 32

   * - id
     - failing case
     - fix
     - covered by
   * - CL-01
     - No SDC set a transition limit, so the library's 2.51 ns bound: layout
       r15 had 7,154 data pins over 0.8 ns at the slow corner, the worst
       2.13 ns.
     - Both mode SDCs limit every net to 0.8 ns, and the flow repairs to
       it at placement, after the tree and on the routed layout.
     - sign-off ``sdc`` (``max_slew_ns``) and ``electrical``; the clock
       report's slew of every clock pin at three corners in both modes;
       r17: worst data transition 0.679 ns at slow
   * - CL-02
     - Global routing left 12 gcell edges over their adjusted capacity at
       r15 (DR-07), 25 at r17 after the slew repair's buffers.
     - Three attempts at global route missed (the double-talk unit in the
       spine, a cap at the north mouth of channel 2, both caps in global
       placement only); the overflow stays listed.
     - ``route_overflow`` in ``signoff/pending``; the router's count and
       congestion map of each run (r23: 13 tracks over on 8 edges, with
       the pins held from release 1.0 and the padding of CL-09). DR-07
       stays open.
   * - CL-03
     - Ten of 22 SRAMs led their read registers by less or more than the
       planned 150 to 250 ps at r15, 13 at r17, and an SRAM moved up the
       tree had 0.69 ns of clock slew at r16.
     - An SRAM that moves up the tree takes its own buffer. From r23 a
       stage on the routed layout sets each SRAM's lead on OpenROAD's
       extraction, which gives sign-off's parasitics, to the plan narrowed
       by the SRAM's own slacks on that layout (CL-08).
     - clock report with sign-off's parasitics in ``make signoff`` and on
       its own extraction in CI, with the failing cases
       ``aec-sram-late-bad`` and ``aec-sram-late-fix``; r23 and r24 (release
       run): all 22 inside; ``doc/physical.rst``, section 9
   * - CL-04
     - The SRAMs' abstract has no antenna values, and the kit's deck counts
       a diode that only a higher metal joins.
     - Diodes at every SRAM input and every gate that an SRAM output
       drives (since r03); a strict copy of the deck checks the GDS.
     - ``make antenna-check`` and ``antenna-check-eco``, with its failing
       case ``antenna-check-bad``: no marker on r15 or r17
   * - CL-05
     - The kit's extra DRC rules had never run.
     - Run once through the sign-off command on r15's base GDS.
     - ``signoff/aec_drc_extra.toml``: passed on r15 in 2 h 56 min; not
       run on r17; passed on r18's base; passed on both revisions of r19
       and of r24, no marker (``runs/r18_r19_release.rst``, section 5;
       ``runs/r21_r22_r23_release_1_1.rst``, section 9)
   * - CL-06
     - Macros abutted: the strips of neighbouring columns along their long
       edges, each delay line's top edge on the north strips. The kit's
       SRAM drawings reach their outline, so the decks marked Mn.b (11,170)
       and NW.b1 (2,075) along every abutment of r15's GDS and, in the
       extra rules, NW.a at the four top corners of the lines. Sign-off
       left them out as markers on its black boxes; a flat DRC of the chip
       would count them.
     - Every macro stands apart from every other by a gap derived in
       ``flow/floorplan.tcl`` from the kit's rules (NW.b1, 1.8 um): 1.92
       um between strips, 3.78 um (a row) above a line. Layout r18.
     - ``make macro-gap-check`` (CI): the kit's main deck on the macros
       apart (no marker beyond the masters' own) and abutted (1,224 Mn.b,
       must show markers); the kit's decks on r18's GDS in the whole and
       extra-rule runs (``runs/r18_r19_release.rst``)
   * - CL-07
     - With extracted wires, ``axi_clk`` reached the crossing registers
       0.188 ns ahead of ``clk`` at slow on r19, against 0.1 ns planned.
       The clock stage balanced its trunk on an estimate at nominal
       capacitance, and sign-off's slow corner takes 12 % more, which
       slows ``clk``'s fourteen tree levels and leaves the trunk as it is.
     - The clock report estimates at each corner's capacitance
       (``flow/corner_rc.tcl``). ``AEC_CORNER_RC=1`` has the clock stage do
       the same; the trial layout r20 with it reads -0.026 ns at slow and
       +0.083 ns at fast. The closing layout r19 keeps the miss, listed.
     - the clock report in CI and with sign-off's parasitics in ``make
       signoff``; r23: -0.023 ns at slow and +0.056 ns at fast with the
       default ``AEC_CORNER_RC=1``, a finer last trunk step and the trunk's
       last cell sized on routed wires, the same at r24 in its release
       run; ``axi_clk_offset`` closed
   * - CL-08
     - The routed clock stage, reading the layout tool's own extraction,
       left five SRAMs outside at r22 with sign-off's parasitics: that
       extraction read their leads up to 48 ps short. The hold repair
       after it also moved one SRAM's window past its lead.
     - The stage and the clock report's own extraction use OpenROAD's
       extraction of the layout's DEF; the buffer and repeaters are sized
       together; the stage's rounds run again after the repair.
     - the clock report at r23, own extraction and sign-off's parasitics:
       passed; ``runs/r21_r22_r23_release_1_1.rst``, section 3
   * - CL-09
     - The ECO's room was a capped box fixed where global placement had
       put ``aec_coef_wen`` at r12, released after global placement; the
       unit moved away (r17) or the slew repair filled it (r18, r19:
       62.4 %).
     - The cells within 20 um of the unit's registers, wherever
       placement puts them, are padded to 40 % before every legalization.
     - ``make aec-eco-room`` (CI, failing case ``aec-eco-room-bad``): r23
       and r24 (release run) 38.2 %, two free sinks on each of three
       leaves; ``eco_room`` closed
   * - CL-10
     - The pin placer followed each layout's placement, so the block's
       boundary moved between layouts and release 1.0's chip could not
       take a later one unchanged.
     - The flow fixes every signal pin from release 1.0's abstract
       (``flow/abstract_1_0.def``) and stops if one moves.
     - sign-off's frozen check of the base against that file (passed on
       r19, r22, r23 and in r24's release run, failed on a copy with one
       pin moved); ``scripts/lef_compare.py`` on the LEF views of r19, r23
       and r24 and its
       failing case ``lef-compare-bad``
   * - CL-11
     - At r23 the repair after the clock tree took out the port buffers
       of 18 AXI4-Lite inputs, which then met logic directly; sign-off's
       ``port_buffers`` item failed in both revisions.
     - The repair on the routed layout buffers again every input port
       that drives logic, leaving its antenna diode on the port's net
       (r24: 24 ports).
     - sign-off ``electrical`` on r24: passed (``--only
       electrical,slack,clocks,frozen``, and in the release run in both
       revisions)
   * - CL-12
     - The clock stages move an SRAM's own buffer onto another tree net
       and judge the SRAM's clock pin, not the net they join. At r24 two
       SRAM buffers hang on ``clknet_8_1_0_clk``, driven by an
       ``sg13g2_buf_1`` over 280 um, whose transition is the block's
       worst clock transition (0.439 ns at slow, 0.261 ns at r19).
     - None at release 1.1: the transition lies under the 0.8 ns limit.
       Since release 1.2 the tree builder's cell list has no 1x cell
       (R12-05); r36's worst clock transition is 0.415 ns at slow, at an
       SRAM's repeater.
     - the clock report's transition of every clock pin at three corners
       in both modes, against 0.8 ns; sign-off ``electrical``

5 Release 1.2 plan findings
===========================

The plan for release 1.2 cuts the block's power at the workload from
93.26 mW to at most 55 mW at typ by clock gates on the register groups that
hold and a planned clock tree, with the function, release 1.0's abstract
and every sign-off bar held. Its review raised the findings below, each
with the run or test that covers it (``runs/r25_r36_release_1_2.rst``).

.. list-table:: Release 1.2 plan findings
   :header-rows: 1
   :widths: 8 34 26 32

   * - id
     - failing case
     - fix
     - covered by
   * - R12-01
     - A group's load enable is checked at its gate's clock pin, one to
       three tree stages ahead of its registers; an enable with less slack
       than that lead fails once gated. The limiting path (``u_dtd.state``
       into the suppressor's low-band sums) might be such an enable.
     - Every gate's enable is a decode of registers. On r24 the groups'
       D pins, whose slack bounds that of their enables from below, had
       0.79 to 2.66 ns (``runs/r24_group_slack.txt``).
       The limiting path ends at ``u_suppressor.low_re``, which loads every
       cycle and stays on the free clock.
     - ``make aec-gating-slack`` at the clock stage (r36: least slack
       2.32 ns, leads 0.56 to 1.87 ns; on the final layout with sign-off's
       slow parasitics 2.09 ns in func and 20.43 ns in shift) and its
       failing case; sign-off
       ``slack`` in both modes (gating checks included)
   * - R12-02
     - A clock gate whose SCE is not ``test_mode`` passes no edge in scan
       shift while its enable is low, and every chain through its registers
       breaks.
     - Every gate is an ``aec_clock_gate`` in the RTL with its test enable
       on ``test_mode``; synthesis infers none.
     - ``make gate-enable-check`` on the synthesized and routed netlists
       (29 gates) and ``gate-enable-check-eco``, with the failing case
       ``gate-enable-check-bad``; scan shift through all 16 chains in both
       revisions
   * - R12-03
     - A leaf behind a gate may have no edge on the cycle the ECO's
       hold-off registers load.
     - The ECO room counts only leaves of ``clk`` with no gate ahead of
       them, at least four with two free sinks each; the ECO's script
       hangs its registers on the tree of ``aec_coef_wen``'s own leaf,
       which never passes a gate.
     - ``make aec-eco-room`` (r36: 16 such leaves, 37.9 %) and its failing
       cases ``aec-eco-room-bad``; ECO bench and equivalence of the ECO
       revision with the patched RTL
   * - R12-04
     - A new ``clk`` tree moves ``clk``'s arrival at the crossing
       registers against the fixed ``axi_clk`` trunk.
     - The crossing registers stay on the free clocks, and the clock stage
       derives the ``axi_clk`` trunk again on every layout at slow and
       fast (r36: 16 trunk buffers).
     - clock report with sign-off's parasitics (r36: -0.009 ns at slow,
       +0.035 ns at fast); on the ECO revision in ``make signoff``'s ECO
       lane, not yet run at r36
   * - R12-05
     - An SRAM's buffer moved onto a net behind a gate would lose edges,
       and one moved onto a weak driver gave r24's worst clock transition
       (CL-12).
     - Both clock stages move an SRAM's buffer only onto nets that no gate
       drives, as every SRAM is on the free clock, and the tree has no 1x
       cell since the cell list leaves them out.
     - clock report: every SRAM inside its window and the worst clock
       transition; the late-SRAM case

