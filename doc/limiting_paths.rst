=====================================
Sanderling-AEC limiting paths, r19
=====================================

1 Design
========

Sanderling-AEC is laid out on IHP SG13G2 as one flat block of 129,391
placed cells and 22 SRAMs. The core clock ``clk`` has an 8 ns period, and
``axi_clk`` (16 ns) is divided from it outside the block with aligned rising
edges. Scan shift runs both clocks at 40 ns. The closing layout r19 is
delivered in two revisions, the base and the ECO revision. The ECO revision
adds ``u_coef_wen.held[7:0]`` with a multiplexer and an OR gate per band
ahead of ``u_coef_wen.adapt[k]``, 26 cells in all, and has 129,417 placed
cells.

This note lists the paths that limit each class of timing in both revisions.
Every path meets timing. The worst setup slack of the block is +0.3376 ns
in the base and +0.3375 ns in the ECO revision (S), on ``u_dtd.state[4]`` to
``u_suppressor.low_im[32]`` in func mode at the slow corner, outside the
classes below. The worst hold slack is +0.0456 ns (S) in both revisions, on
the ``clk`` to ``axi_clk`` crossing at the fast corner, in both modes.

2 Sources of the figures
========================

The endpoint slacks come from the sign-off reports of ``make signoff
SIGNOFF_FLAGS=--record`` run in a clean clone of commit 9a37e14, started at
21:04 on 2026-12-24. That run's final DEFs of both revisions equal r19's
byte for byte (``runs/r18_r19_release.rst``, section 6). Its ``sta.tsv``,
``setup.rpt`` and ``hold.rpt`` of each mode and corner were read, and its
summary gives both revisions the verdict PASS.

The sign-off reports print five paths per group and one start point per
endpoint, so the worst path of each class and the split of its delay come
from timing sessions of ``scripts/limiting_paths.tcl`` on r19's final
databases, with that run's SPEF of the corner. Each session reads the cell
and SRAM Liberty of one corner, the mode's SDC from ``constraints/`` and
the SPEF, and times with propagated clocks and on-chip variation. Sessions
ran for both revisions, both modes and all three corners, twelve in all. ``make aec-limiting-paths`` and ``make
aec-eco-limiting-paths``, each with ``AEC_SPEF_DIR`` naming that run's
parasitics folder of the revision, run the six sessions of a revision.

The session slacks agree with the sign-off endpoint slacks to within 7 ps
on every path that starts at a register or an input, and most agree to
within 1 ps. Output ports do not agree. On outputs the sessions read 13 to
193 ps less than sign-off, in setup and in hold alike. The output budgets
count from a reference register near the mean clock arrival, and on all 120
output paths of the sessions the gap equals the spread between late and
early clock arrival at that register, less the path's reconvergence credit,
to within 1 ps. The sessions take the early arrival at that register for
setup and the late one for hold, and sign-off the reverse. The output slacks in this
note are therefore sign-off's, with the sessions' split of the same path.
Where a class's worst path starts elsewhere than sign-off's worst path to
the same endpoint, the session slack was only checked to lie above
sign-off's, and it does in every such case.

In the tables, cell is the sum of the cell delays of the data path (clock to
output included), wire is the sum of its interconnect delays, and launch and
capture are the clock latencies at the launching and capturing clock pins,
measured from the clock edge at the ``clk`` or ``axi_clk`` port. Input and
output paths also carry the external delay of their budget. All times are in
ns. Figures marked (S) are from the sign-off reports, all others from the
sessions. Where one figure is given for both revisions, the two differ by
1 ps or less.

3 Summary
=========

The table below gives the worst path of each class, base first where the
revisions differ.

.. list-table:: Worst slack per class, layout r19
   :header-rows: 1

   * - Class
     - Setup, func slow
     - Hold, func fast
     - Hold, shift fast
   * - 1 SRAM output to read register
     - +0.410
     - +1.587
     - +1.587
   * - 2 register to SRAM inputs
     - +0.887, +0.883
     - +0.0787
     - +0.0787
   * - 2 coefficient bank ``A_WEN``
     - +2.783
     - +0.307
     - +0.307
   * - 2 data input of ``u_coef_wen.adapt[k]``
     - +4.645, +4.448
     - +0.245, +0.247
     - +0.245, +0.247
   * - 3 lane datapath
     - +0.373
     - +0.0812
     - +0.0812
   * - 4 lane returns to ``u_dtd``
     - +4.288
     - +0.116, +0.114
     - +0.116, +0.114
   * - 5 ports (worst group)
     - +1.811 (``axi_rst_n``)
     - +0.0855 (``in_data[11]``)
     - +0.0732 (``axi_rst_n``)
   * - 6 ``clk`` and ``axi_clk``
     - +3.291 (``clk`` to ``axi_clk``)
     - +0.0456 (S) (``clk`` to ``axi_clk``)
     - +0.0456 (S) (``clk`` to ``axi_clk``)

The ECO revision differs from the base by 5 ps or less in every class,
except on the paths into ``u_coef_wen.adapt[k]`` (section 4.2) and on one
scan stitch into ``u_dtd`` that shares a clock leaf with the new registers
(section 4.4). Setup in shift mode keeps +16.80 ns or more (S), and the
scan ports keep +21.29 ns (S) against their 16 ns budget, so shift limits
only hold. The typical corner limits nothing,
with a worst setup of +2.343 ns and a worst hold of +0.128 ns (S).

4 Limiting paths
================

4.1 SRAM output to read register
--------------------------------

The read paths below are limited by the SRAMs' clock-to-output time.

.. list-table:: SRAM output to read register
   :header-rows: 1

   * - Mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - func slow, setup
     - ``g_lane[0].u_lane.g_bank[0]`` ``A_DOUT[30]``,
       ``g_lane[0].u_lane.read_q[0][30]``
     - +0.410
     - 6.783, 0.0004
     - 2.859, 2.509
   * - func fast, hold
     - ``u_analysis.u_sram`` ``A_DOUT[13]``, ``u_analysis.read_word[13]``
     - +1.587
     - 1.763, 0.0001
     - 0.887, 1.170

The 512x64 macro's ``A_DOUT`` arrives 6.78 ns after ``A_CLK`` at the slow
corner, and the read register sits next to the macro, so the path is one
cell long. Lane 0's bank 0 is clocked after its read registers at r19, and
on this path the read register's early clock arrival is 0.35 ns ahead of
the SRAM's late one. That SRAM is one of the six outside their lead windows
at r19 (record of layouts r18 and r19, ``runs/r18_r19_release.rst``,
section 4), and its lead sets this class. At r17 the class kept +0.592 ns on lane 1's bank 4.

4.2 Register to SRAM inputs and the coefficient write enables
-------------------------------------------------------------

The paths into the macros' address, data and enable pins are listed below,
with the paths into ``u_coef_wen.adapt[k]`` and the ECO's new registers
after them.

.. list-table:: Register to SRAM inputs
   :header-rows: 1

   * - Revision, mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - base, func slow, setup
     - ``u_history.band[0]``, ``u_history.g_bank[3]`` ``A_DIN[63]``
     - +0.887
     - 6.586 (24 cells), 0.312
     - 2.833, 2.042
   * - ECO, func slow, setup
     - same path
     - +0.883
     - 6.588, 0.312
     - 2.835, 2.042
   * - both, func fast, hold
     - ``u_sequencer.mem_wdata[32]``, ``u_history.g_bank[2]`` ``A_DIN[32]``
     - +0.0787
     - 0.415 (4 cells), 0.064
     - 1.005, 1.043
   * - both, func slow, setup
     - ``u_sequencer.clear``, ``g_lane[1].u_lane.g_bank[0]`` ``A_WEN``
     - +2.783
     - 3.555 (12 cells), 0.097
     - 2.824, 1.859
   * - both, func fast, hold
     - ``g_lane[1].u_lane.writeback_bank[0]``,
       ``g_lane[1].u_lane.g_bank[5]`` ``A_WEN``
     - +0.307
     - 0.456 (7 cells), 0.043
     - 1.001, 1.033
   * - base, func slow, setup
     - ``u_dtd.hang[6][0]``, ``u_coef_wen.adapt[6]``
     - +4.645
     - 2.420 (6 cells), 0.042
     - 2.961, 2.558
   * - ECO, func slow, setup
     - same path
     - +4.448
     - 2.647 (7 cells), 0.049
     - 2.961, 2.580
   * - base, func slow, recovery
     - ``u_core_reset_sync.stage2``, ``u_coef_wen.adapt[4]`` (reset)
     - +4.463
     - 2.693 (11 cells), 0.065
     - 2.871, 2.560
   * - ECO, func slow, recovery
     - ``u_core_reset_sync.stage2``, ``u_coef_wen.adapt[7]`` (reset)
     - +4.392
     - 2.786 (11 cells), 0.069
     - 2.871, 2.580
   * - ECO, func slow, setup
     - ``u_coef_wen.held[6]``, ``u_coef_wen.adapt[6]``
     - +6.499
     - 0.835 (3 cells), 0.002
     - 2.920, 2.580
   * - base, func fast, hold
     - ``u_coef_wen.load``, ``u_coef_wen.adapt[0]`` (scan input)
     - +0.169
     - 0.142, 0.001
     - 1.009, 1.118
   * - ECO, func fast, hold
     - ``u_coef_wen.held[2]``, ``u_coef_wen.adapt[2]`` (scan input)
     - +0.184
     - 0.153, 0.001
     - 1.019, 1.132
   * - ECO, func fast, hold
     - ``u_history.walk_done``, ``u_coef_wen.held[6]`` (scan input)
     - +0.159
     - 0.155, 0.001
     - 1.019, 1.152

The path from ``u_history.band[0]`` passes 23 cells after the register, 18
of them buffers and inverters, most of them from repair (up to 6 loads a
stage), and the SRAM clock pin is reached 0.79 ns before the launching
register's clock. At r17 this class was set by ``u_sequencer.mem_go`` into
lane 1's bank 0 (+0.734 ns). Hold into the SRAM data pins (+0.0787 ns) is
the tightest of this class.

The coefficient write enables have no combinational path from
``u_coef_wen`` (``adapt[k]`` reaches ``A_WEN`` through the lanes' write-back
pipeline), so their slack is unchanged by the ECO. The worst data path into
``adapt[k]`` comes from band 6's hang counter and passes the new OR gate on
the ECO revision, which costs it 0.197 ns and leaves +4.448 ns. The reset
into ``adapt[k]`` keeps +4.392 ns on the ECO revision, 0.071 ns less than
in the base, and that is the worst path into ``adapt[k]`` of any kind. The
ECO revision's worst path into ``adapt[k]`` kept +3.882 ns at r17. The new
registers keep at least +0.159 ns of hold on the scan stitch.

4.3 Lane datapath
-----------------

The lane datapath is limited by logic depth in the complex multiplier.

.. list-table:: Lane datapath
   :header-rows: 1

   * - Mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - func slow, setup
     - ``g_lane[1].u_lane.eps_im[5]``, ``g_lane[1].u_lane.p_ir_s2[30]``
     - +0.373
     - 6.805 (36 cells), 0.049
     - 2.856, 2.497
   * - func fast, hold
     - ``g_lane[1].u_lane.xf_s4[20]``, ``g_lane[0].u_lane.xf_s1[11]``
       (scan input)
     - +0.0812
     - 0.136, 0.0005
     - 1.009, 1.136

The stage 2 product bit ``p_ir_s2[30]`` is reached through 36 cells, and the
launching register is 0.36 ns later on the gated lane tree than the
capturing one. The wires are short (0.049 ns), so no detour is involved.
At r17 the class kept +0.536 ns on lane 0's ``p_ii_s2[30]``. The hold path
is a scan stitch from lane 1 to lane 0, and the ECO revision reads
+0.0810 ns on it.

4.4 Error and norm returns to the double-talk unit
--------------------------------------------------

The lane returns cross the spine into ``u_dtd`` with ample setup slack.

.. list-table:: Lane returns to ``u_dtd``
   :header-rows: 1

   * - Revision, mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - both, func slow, setup
     - ``g_lane[0].u_lane.lane_res_valid``, ``u_dtd.state[3]``
     - +4.288
     - 2.850 (11 cells), 0.060
     - 2.871, 2.643
   * - base, func fast, hold
     - ``g_lane[0].u_lane.read_q[5][6]``, ``u_dtd.store[1][693]``
       (scan input)
     - +0.116
     - 0.161, 0.0005
     - 1.018, 1.139
   * - ECO, func fast, hold
     - ``g_lane[1].u_lane.odd_pipe[1]``, ``u_dtd.lane_nrm[15]``
       (scan input)
     - +0.114
     - 0.138, 0.0004
     - 1.063, 1.150

The spine adds only 0.060 ns of wire. The limit of ``u_dtd`` lies after the
returns, on ``u_dtd.state[4]`` to ``u_suppressor.low_im[32]`` (+0.338 ns,
S, 44 cells), which is the block's worst setup path.

On the ECO revision, ``u_coef_wen.held[5]`` to ``held[7]`` hang on the
leaf ``clknet_leaf_395_clk``, which clocks ``u_dtd.lane_nrm[15]``,
``u_sequencer.walk_band[0]`` and ``u_sequencer.walk_pass`` and has three
sinks in the base. With six, the leaf arrives 0.095 ns later at slow and
0.036 ns later at fast than in the base (S). The scan stitch into
``u_dtd.lane_nrm[15]`` falls from +0.160 to +0.114 ns at fast and from
+0.338 to +0.199 ns at slow (S), where it becomes the revision's worst hold
path. No other register's clock moves by more than 0.037 ns.

4.5 Ports
---------

Each port group is timed against its budget, counted from the mean clock
arrival at the registers. The reset inputs are bounded at 3.2 ns from the
clock's ideal edge in func mode, with hold not checked, and take the 16 ns
budget in shift mode. The hold column is the fast corner, the same in func
and shift except for the resets. The ECO revision's port slacks differ from
the base's by 1 ps or less.

.. list-table:: Port groups
   :header-rows: 1

   * - Group, budget
     - Setup, func slow
     - Cell, wire
     - Hold, fast
   * - ``in_*`` inputs, 2.8
     - +3.505 (``in_data[12]``)
     - 0.830, 0.014
     - +0.0855 (``in_data[11]``)
   * - ``in_ready`` output, 2.8
     - +4.130 (S)
     - 0.853, 0.010
     - +0.242 (S)
   * - ``out_ready`` input, 3.6
     - +2.148 (``u_output.out_data[23]``)
     - 1.289 (6 cells), 0.008
     - +0.135 (``u_output.skid_valid``)
   * - ``out_*`` outputs, 3.6
     - +3.238 (S) (``out_data[12]``)
     - 0.990, 0.003
     - +0.216 (S) (``out_data[11]``)
   * - ``s_axil_*`` inputs, 8.8
     - +4.814 (``s_axil_arvalid``)
     - 1.522, 0.026
     - +0.0870 (``s_axil_wdata[24]``)
   * - ``s_axil_*`` outputs, 8.8
     - +5.470 (S) (``s_axil_rdata[21]``)
     - 1.411, 0.076
     - +0.214 (S) (``s_axil_rvalid``)
   * - ``scan_in`` on ``clk``, 3.2 (shift 16)
     - +2.344 (``scan_in[10]``), shift +21.54
     - 1.419, 0.116
     - +0.118 (``scan_in[14]``)
   * - ``scan_out`` on ``clk``, 3.2 (shift 16)
     - +2.087 (S) (``scan_out[8]``), shift +21.29 (S)
     - 2.290, 0.236
     - +0.252 (S) (``scan_out[13]``)
   * - ``rst_n`` and ``axi_rst_n``, 3.2 (shift 16)
     - +1.811 (``axi_rst_n``), shift +16.80 (S)
     - 1.359 (10 cells), 0.022
     - shift +0.0732 (``axi_rst_n``)

``scan_in[15]`` and ``scan_out[15]`` (chain on ``axi_clk``) keep +7.87 ns
or more (S). ``scan_en`` and ``test_mode`` are constant in each mode, so no
path is timed from them. The ``axi_rst_n`` bound is the tightest port setup
at slow, through ten cells to the gate ``_102329_``, and it is the block's
worst setup at the fast corner (+2.634 ns, S). In shift mode
``axi_rst_n`` to ``u_axi_reset_sync.stage1`` is two cells long and keeps
+0.0732 ns of hold at fast, the tightest port hold of the block. The
``out_ready`` input, the tightest group at r17 (+1.600 ns through 9 cells),
now keeps +2.148 ns through 6.

4.6 Paths between ``clk`` and ``axi_clk``
-----------------------------------------

The crossings are timed as synchronous with 0.34 ns (setup) and 0.15 ns
(hold) of inter-clock uncertainty.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Direction, check
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - ``clk`` to ``axi_clk``, setup slow
     - ``u_dtd.hang[7][5]``, ``u_regs.s_axil_rdata[15]``
     - +3.291
     - 3.414 (11 cells), 0.045
     - 2.973, 2.400
   * - ``axi_clk`` to ``clk``, setup slow
     - ``u_regs.win_req``, ``u_sequencer.mem_wdata[56]``
     - +3.327
     - 3.856 (13 cells), 0.033
     - 2.651, 2.544
   * - ``clk`` to ``axi_clk``, hold fast
     - ``u_sequencer.st_hop_cycles[10]``, ``u_regs.s_axil_rdata[10]``
     - +0.0456 (S)
     - 0.242 (3 cells), 0.002
     - 1.003, 1.155
   * - ``axi_clk`` to ``clk``, hold fast
     - ``u_regs.cfg_delta[20]``, ``u_sequencer.sh_delta[20]``
     - +0.2825 (S)
     - 0.401 (4 cells), 0.011
     - 1.035, 1.116

The block's worst hold path is the status read from ``st_hop_cycles`` into
``s_axil_rdata``, where the ``axi_clk`` leaf is 0.15 ns later than the
``clk`` leaf and the path has only two gates. The next holds of that report
are the same read for bit 6 (+0.0521 ns, S) and the window reads from
``u_sequencer.win_rdata`` into ``u_regs.win_data_hi`` and ``win_data_lo``
(+0.0526 ns and more, S). The session reads +0.0459 ns on the worst path.
The ECO revision's crossings differ from the base's by less than 4 ps.

4.7 Hold at the fast corner
---------------------------

Hold is met at the fast corner in both modes, with the same paths in func
and shift except at the reset inputs. The table below gives the worst hold
path per class and its slack in func and in shift mode.

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Class
     - Worst path
     - func, shift
   * - 1
     - ``u_analysis.u_sram`` ``A_DOUT[13]`` to ``read_word[13]``
     - +1.587, +1.587
   * - 2
     - ``u_sequencer.mem_wdata[32]`` to ``u_history.g_bank[2]``
       ``A_DIN[32]``
     - +0.0787, +0.0787
   * - 3
     - ``g_lane[1]`` ``xf_s4[20]`` to ``g_lane[0]`` ``xf_s1[11]``
     - +0.0812, +0.0812
   * - 4, base
     - ``g_lane[0]`` ``read_q[5][6]`` to ``u_dtd.store[1][693]``
     - +0.116, +0.116
   * - 4, ECO
     - ``g_lane[1]`` ``odd_pipe[1]`` to ``u_dtd.lane_nrm[15]``
     - +0.114, +0.114
   * - 5
     - ``in_data[11]`` to ``u_input.capture_data[11]``, and in shift
       ``axi_rst_n`` to ``u_axi_reset_sync.stage1``
     - +0.0855, +0.0732
   * - 6
     - ``st_hop_cycles[10]`` to ``s_axil_rdata[10]``
     - +0.0456 (S), +0.0456 (S)

The hold paths of classes 3 and 4 and of the new ECO registers enter a
register's scan input, so hold buffers on those stitches are the lever if
more margin is wanted there. The block's six tightest holds, all below
+0.06 ns (S), are reads from ``u_sequencer`` into ``u_regs`` across the
clock crossing.

5 Report excerpts
=================

Layout r19, base, session of ``scripts/limiting_paths.tcl``, func slow:

.. code-block:: text

             0.0089    2.8588 ^ g_lane[0].u_lane.g_bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        2    6.7825    9.6413 ^ g_lane[0].u_lane.g_bank[0].u_sram.u_macro/A_DOUT[30] (RM_IHPSG13_1P_512x64_c2_bm_bist)
             0.0004    9.6416 ^ g_lane[0].u_lane.read_q[0][30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
             0.0003   10.5093 ^ g_lane[0].u_lane.read_q[0][30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
            -0.3221   10.0517   library setup time
                       0.4101   slack (MET)

Layout r19, ECO, session of ``scripts/limiting_paths.tcl``, func slow:

.. code-block:: text

             0.0006    2.9612 ^ u_dtd.hang[6][0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        4    0.4347    3.3958 v u_dtd.hang[6][0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        3    0.4699    5.1712 v rebuffer25237/Y (sg13g2_inv_2)
        1    0.3082    5.5050 v eco_holdoff_or_6/X (sg13g2_or2_1)
             0.0003    5.6574 ^ u_coef_wen.adapt[6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                       4.4484   slack (MET)

Layout r19, base, sign-off run, func fast (``hold.rpt``):

.. code-block:: text

                       0.0359    0.0010    1.0028 ^ u_sequencer.st_hop_cycles[10]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1    8.2640    0.0328    0.0416    1.2466 ^ _140968_/Y (sg13g2_nand3_1)
                       0.0328    0.0006    1.2472 ^ u_regs.s_axil_rdata[10]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                       0.0206    0.0022    1.1545 ^ u_regs.s_axil_rdata[10]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 0.1500    1.3045   inter-clock uncertainty
                                -0.1029    1.2016   library hold time
                                           0.0456   slack (MET)

6 Open items
============

The sessions do not reproduce sign-off's output budgets (section 2), so no
output slack in this note rests on the sessions alone. The setup paths of
the lane returns, of the ``axi_clk`` to ``clk`` crossing and of the
``out_ready`` input have no one-to-one sign-off figure, because sign-off's
worst path to the same endpoint starts at another register, and their
slacks rest on the sessions. The typical corner was timed in the sessions
and in the sign-off run but is not tabulated here. The sign-off run's
release bars were not run, and its two failed steps (record of layouts r18
and r19, section 6) lie outside timing.
