=====================================
Sanderling-AEC limiting paths, r17
=====================================

1 Design
========

Sanderling-AEC is laid out on IHP SG13G2 as one flat block of about 105,000
cells and 22 SRAMs. The core clock ``clk`` has an 8 ns period, and ``axi_clk``
(16 ns) is divided from it outside the block with aligned rising edges. Scan
shift runs both clocks at 40 ns. Layout r17 is delivered in two revisions, the
base and the ECO revision, which adds ``u_coef_wen.held[7:0]`` with a
multiplexer and an OR gate per band ahead of ``u_coef_wen.adapt[k]``.

This note lists the paths that limit each class of timing in both revisions.
Every path meets timing. The worst setup slack of the block is +0.342 ns
(``u_dtd.state[3]`` to ``u_suppressor.high_im[26]``, func, slow), outside the
classes below, and the worst hold slack is +0.0585 ns on the
``clk`` to ``axi_clk`` crossing at the fast corner, in both modes.

2 Sources of the figures
========================

Slacks per endpoint come from the sign-off command's timing reports of layout
r17 (``build/signoff/r17`` and ``build/signoff/r17_eco``, ``sta.tsv``,
``setup.rpt`` and ``hold.rpt`` of each mode and corner). These reports list
only five paths per group and one start point per endpoint, so the worst path
of each class and the split of its delay were taken from the layout tool's
timing sessions on the final databases. The sessions read the same SPEF,
cell and SRAM Liberty of the corner and the mode's SDC, with propagated
clocks. Their slacks agree with the sign-off endpoint slacks to within 8 ps,
and most to within 2 ps.
Sessions were run for func and shift at the slow and fast corners on the base
and for func slow, func fast and shift fast on the ECO revision. The typical
corner was read from the sign-off reports only, and it limits nothing (worst
setup +1.963 ns, worst hold +0.149 ns).

In the tables, cell is the sum of the cell delays of the data path (clock to
output included), wire is the sum of its interconnect delays, and launch and
capture are the clock latencies at the launching and capturing clock pins,
measured from the clock edge at the ``clk`` or ``axi_clk`` port. Input and
output paths also carry the external delay of their budget. All times are in
ns. Figures marked (S) are from the sign-off reports, all others from the
sessions.

3 Summary
=========

The table below gives the worst path of each class. At the slow corner the
ECO revision differs from the base by about 2 ps or less in every class except
the paths into ``u_coef_wen.adapt[k]`` (section 4.2). At the fast corner a few
port paths move by up to 0.036 ns (section 4.5).

.. list-table:: Worst slack per class, layout r17
   :header-rows: 1

   * - Class
     - Setup, func slow
     - Hold, func fast
     - Hold, shift fast
   * - 1 SRAM output to read register
     - +0.592
     - +1.537
     - +1.537
   * - 2 register to SRAM inputs
     - +0.734
     - +0.0995
     - +0.0996
   * - 2 coefficient bank ``A_WEN``, base and ECO
     - +2.539, +2.539
     - +0.412, +0.412
     - +0.412, +0.412
   * - 3 lane datapath
     - +0.536
     - +0.0712
     - +0.0712
   * - 4 lane returns to ``u_dtd``
     - +3.197
     - +0.0870
     - +0.0870
   * - 5 ports (worst group)
     - +1.600 (``out_ready``)
     - +0.0774 (``in_valid``)
     - +0.0774 (``in_valid``)
   * - 6 ``clk`` and ``axi_clk``
     - +3.250 (``axi_clk`` to ``clk``)
     - +0.0585 (``clk`` to ``axi_clk``)
     - +0.0585 (``clk`` to ``axi_clk``)

Setup in shift mode keeps +17.27 ns or more (S), and the scan ports keep
+21.08 ns against their 16 ns budget, so shift limits only hold.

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
     - ``g_lane[1].u_lane.g_bank[4]`` ``A_DOUT[62]``,
       ``g_lane[1].u_lane.read_q[4][62]``
     - +0.592
     - 6.802, 0.0004
     - 2.408, 2.296
   * - func fast, hold
     - ``u_synthesis.u_sram`` ``A_DOUT[30]``, ``u_synthesis.read_word[30]``
     - +1.537
     - 1.776, 0.0002
     - 0.848, 1.163

The 512x64 macro's ``A_DOUT`` arrives 6.80 ns after ``A_CLK`` at the slow
corner, and the read register sits next to the macro, so the path is one
cell long. The capture leaf is 0.11 ns earlier than the SRAM clock. The next
step is to move the ``read_q`` registers of the coefficient banks to a later
leaf (about 0.2 ns), once the paths that start at ``read_q`` are checked for
that much margin.

4.2 Register to SRAM inputs and the coefficient write enables
-------------------------------------------------------------

The paths into the macros' address, data and enable pins are listed below,
with the ECO's new register paths after them.

.. list-table:: Register to SRAM inputs
   :header-rows: 1

   * - Revision, mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - both, func slow, setup
     - ``u_sequencer.mem_go``, ``g_lane[1].u_lane.g_bank[0]`` ``A_DIN[55]``
     - +0.734
     - 6.938 (30 cells), 0.134
     - 2.625, 1.768
   * - both, func fast, hold
     - ``g_lane[1].u_lane.writeback_data[52]``, ``g_bank[2]`` ``A_DIN[52]``
     - +0.0995
     - 0.253, 0.008
     - 1.008, 0.807
   * - base, func slow, setup
     - ``u_sequencer.mem_bank[1]``, ``g_lane[1].u_lane.g_bank[2]`` ``A_WEN``
     - +2.539
     - 3.789 (9 cells), 0.135
     - 2.629, 1.710
   * - ECO, func slow, setup
     - same path
     - +2.539
     - 3.789, 0.135
     - 2.629, 1.710
   * - both, func fast, hold
     - ``u_sequencer.clear``, ``g_lane[1].u_lane.g_bank[6]`` ``A_WEN``
     - +0.412
     - 0.542, 0.065
     - 0.982, 1.027
   * - base, func slow, setup
     - ``u_core_reset_sync.stage2``, ``u_coef_wen.adapt[2]``
     - +4.025
     - 3.215, 0.049
     - 2.600, 2.317
   * - ECO, func slow, setup
     - same path
     - +3.882
     - 3.338, 0.052
     - 2.600, 2.323
   * - ECO, func slow, setup
     - ``u_coef_wen.held[5]``, ``u_coef_wen.adapt[5]``
     - +6.585
     - 0.772 (3 cells), 0.002
     - 2.595, 2.324
   * - ECO, func fast, hold
     - ``u_coef_wen.adapt[7]``, ``u_coef_wen.held[6]`` (scan input)
     - +0.171
     - 0.146, 0.001
     - 0.980, 1.089

The path from ``u_sequencer.mem_go`` passes 30 cells, 26 of them buffers and
inverters of its fanout tree (up to 8 loads a stage), and the SRAM clock pin
is reached 0.86 ns before the launching register's clock. The next step is to
duplicate ``mem_go`` per lane to shorten that tree. The
coefficient write enables have no combinational path from ``u_coef_wen``
(``adapt[k]`` reaches ``A_WEN`` through the lanes' write-back pipeline), so
their slack is unchanged by the ECO. The worst path into ``adapt[k]``, from
the reset synchronizer, loses 0.14 ns on the ECO revision and keeps
+3.88 ns. The new registers have at least +0.171 ns of hold on the scan
stitch. Hold into the SRAM data pins
(+0.0995 ns) is the tightest of this class, and more hold buffering on
``writeback_data`` is the next step if margin is wanted.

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
     - ``g_lane[0].u_lane.eps_im[3]``, ``g_lane[0].u_lane.p_ii_s2[30]``
     - +0.536
     - 6.562 (37 cells), 0.075
     - 2.692, 2.305
   * - func fast, hold
     - ``g_lane[0].u_lane.coef_s5[14]``, ``g_lane[1].u_lane.eps_im[8]``
       (scan input)
     - +0.0712
     - 0.188, 0.001
     - 0.964, 1.138

The stage 2 product bit ``p_ii_s2[30]`` is reached through 37 cells, and the
launching register is
0.39 ns later on the gated lane tree than the capturing one. The wires are
short (0.075 ns), so no detour is involved. The next step is to bring
``eps_im`` onto an earlier leaf or to move part of the product into stage 3.
The hold path is a scan stitch from lane 0 to lane 1.

4.4 Error and norm returns to the double-talk unit
--------------------------------------------------

The lane returns cross the spine into ``u_dtd`` with ample setup slack.

.. list-table:: Lane returns to ``u_dtd``
   :header-rows: 1

   * - Mode, corner
     - Start, end
     - Slack
     - Cell, wire
     - Launch, capture
   * - func slow, setup
     - ``g_lane[0].u_lane.lane_res_valid``, ``u_dtd.state[3]``
     - +3.197
     - 3.759 (13 cells), 0.115
     - 2.715, 2.377
   * - func fast, hold
     - ``g_lane[0].u_lane.eps_im[1]``, ``u_dtd.eps_im[2][3][8]`` (scan input)
     - +0.0870
     - 0.192, 0.001
     - 0.966, 1.158

The spine adds only 0.115 ns of wire, and the largest single delay is one
gate of 0.70 ns (``_141752_``). The limit of ``u_dtd`` lies after the
returns, on ``u_dtd.state[3]`` to ``u_suppressor`` (+0.342 ns, 41 cells),
which is where work on this unit would start.

4.5 Ports
---------

Each port group is timed against its budget, counted from the mean clock
arrival at the registers. The hold column is the fast corner, which is the
same in func and shift.

.. list-table:: Port groups
   :header-rows: 1

   * - Group, budget
     - Setup, func slow
     - Cell, wire
     - Hold, fast
   * - ``in_*`` inputs, 2.8
     - +3.651 (``in_data[12]``)
     - 0.836, 0.003
     - +0.0774 (``in_valid``)
   * - ``in_ready`` output, 2.8
     - +3.821
     - 1.089, 0.013
     - +0.236 (base), +0.253 (ECO)
   * - ``out_ready`` input, 3.6
     - +1.600
     - 1.894 (9 cells), 0.018
     - +0.207
   * - ``out_*`` outputs, 3.6
     - +2.666 (``out_data[21]``)
     - 1.311, 0.008
     - +0.206 (base), +0.170 (ECO)
   * - ``s_axil_*`` inputs, 8.8
     - +4.364 (``s_axil_wvalid``)
     - 1.919, 0.074
     - +0.215
   * - ``s_axil_*`` outputs, 8.8
     - +4.781 (``s_axil_rdata[17]``)
     - 2.083, 0.065
     - +0.297
   * - ``scan_in`` on ``clk``, 3.2 (shift 16)
     - +1.880 (``scan_in[10]``), shift +21.08
     - 1.823, 0.155
     - +0.104
   * - ``scan_out`` on ``clk``, 3.2 (shift 16)
     - +2.086 (``scan_out[5]``), shift +21.29
     - 2.142, 0.233
     - +0.252 (base), +0.282 (ECO)

``scan_in[15]`` and ``scan_out[15]`` (chain on ``axi_clk``) keep +7.9 ns or
more. ``scan_en`` and ``test_mode`` are constant in each mode, so no path is
timed from them. The ``out_ready`` input is the tightest group because it
reaches the ``out_data`` enables through nine cells of its fanout tree (up to
8 loads a stage). A second
``out_ready`` buffer per output word is the next step if the budget is
raised. The hold slack of ``out_data[23]`` falls by 0.036 ns on the ECO
revision at the fast corner, and the setup slack of ``out_data[21]`` by the
same amount, which are the largest changes the ECO makes to any port.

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
     - ``u_core_reset_sync.stage2``, ``u_core_flag_sync.stage1``
     - +3.929
     - 3.063 (12 cells), 0.050
     - 2.600, 2.334
   * - ``axi_clk`` to ``clk``, setup slow
     - ``u_regs.win_req``, ``u_sequencer.mem_wdata[8]``
     - +3.250
     - 3.860 (15 cells), 0.019
     - 2.579, 2.372
   * - ``clk`` to ``axi_clk``, hold fast
     - ``u_sequencer.st_hop_cycles[26]``, ``u_regs.s_axil_rdata[26]``
     - +0.0585 (S)
     - 0.237 (3 cells), 0.002
     - 0.995, 1.126
   * - ``axi_clk`` to ``clk``, hold fast
     - ``u_regs.cfg_dt_hang[1]``, ``u_sequencer.sh_dt_hang[1]``
     - +0.176
     - 0.303, 0.006
     - 1.013, 1.087

The block's worst hold path is the status read from ``st_hop_cycles`` into
``s_axil_rdata``, where the ``axi_clk`` leaf is 0.13 ns later than the
``clk`` leaf and the path has only two gates. The next three hold paths of
that report are the same read for other bits (+0.065 to +0.073 ns, S). Delay
cells on the ``st_hop_cycles`` read multiplexer are the next step if the
chip's clock pins can be more than 100 ps apart.

4.7 Hold at the fast corner
---------------------------

Hold is met at the fast corner in both modes, with the same paths in func
and shift. The table below gives the worst hold path per class.

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Class
     - Worst path
     - func, shift
   * - 1
     - ``u_synthesis.u_sram`` ``A_DOUT[30]`` to ``read_word[30]``
     - +1.537, +1.537
   * - 2
     - ``writeback_data[52]`` to ``g_bank[2]`` ``A_DIN[52]`` (lane 1)
     - +0.0995, +0.0996
   * - 3
     - ``g_lane[0]`` ``coef_s5[14]`` to ``g_lane[1]`` ``eps_im[8]``
     - +0.0712, +0.0712
   * - 4
     - ``g_lane[0]`` ``eps_im[1]`` to ``u_dtd.eps_im[2][3][8]``
     - +0.0870, +0.0870
   * - 5
     - ``in_valid`` to ``u_input.capture_valid``
     - +0.0774, +0.0774
   * - 6
     - ``st_hop_cycles[26]`` to ``s_axil_rdata[26]``
     - +0.0585, +0.0585

In shift mode the next worst hold path is a scan stitch,
``u_output.queue[3][0][6]`` to ``g_lane[1].u_lane.xf_s1[12]`` (+0.0655 ns).
Eight of the classes' worst hold paths enter a register's scan input, so
hold buffers on those stitches are the main lever if more margin is wanted.

5 Report excerpts
=================

Layout r17, base, the layout tool's timing session, func slow:

.. code-block:: text

             0.0190    2.4081 ^ g_lane[1].u_lane.g_bank[4].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        2    6.8024    9.2106 ^ g_lane[1].u_lane.g_bank[4].u_sram.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
             0.0004    9.2110 ^ g_lane[1].u_lane.read_q[4][62]$_DFF_P_/D (sg13g2_sdfrbpq_1)
             0.0007   10.2959 ^ g_lane[1].u_lane.read_q[4][62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
            -0.3235    9.8030   library setup time
                       0.5920   slack (MET)

Layout r17, ECO, the layout tool's timing session, func slow:

.. code-block:: text

             0.0070    2.5946 ^ u_coef_wen.held[5]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        3    0.4326    3.0272 v u_coef_wen.held[5]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        1    0.2083    3.2374 v eco_holdoff_or_5/X (sg13g2_or2_1)
             0.0001    3.3693 ^ u_coef_wen.adapt[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                       6.5848   slack (MET)

Layout r17, base, sign-off run, func fast (``hold.rpt``):

.. code-block:: text

                       0.0309    0.0008    0.9954 ^ u_sequencer.st_hop_cycles[26]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1    3.6274    0.0174    0.0213    1.2341 ^ _122552_/Y (sg13g2_nand2_1)
                       0.0174    0.0001    1.2343 ^ u_regs.s_axil_rdata[26]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                       0.0168    0.0017    1.1259 ^ u_regs.s_axil_rdata[26]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 0.1500    1.2759   inter-clock uncertainty
                                -0.1002    1.1758   library hold time
                                           0.0585   slack (MET)

6 Open items
============

The runs' summaries (``report.json``) of both revisions were not yet written
when these figures were taken, so the overall pass of each run is not
recorded here. Sessions were not run for the typical corner or for shift at
the slow corner on the ECO revision. The sign-off endpoint slacks of those
cases differ from the base by 2 ps or less in every class.
