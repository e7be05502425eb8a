# ============================================================================
# aec_func.sdc : functional mode timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.0
set axi_period  [expr {2 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is divided from clk outside the block and arrives with its rising
# edges aligned to those of clk, so every crossing is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_ports axi_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may deliver the two clock pins up to 100 ps apart; paths between
# the clocks carry that tolerance on top of the block's own uncertainty.
set_clock_uncertainty -setup 0.34 -from clk     -to axi_clk
set_clock_uncertainty -setup 0.34 -from axi_clk -to clk
set_clock_uncertainty -hold  0.15 -from clk     -to axi_clk
set_clock_uncertainty -hold  0.15 -from axi_clk -to clk

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional use: scan shift off, clock gates and resets under their own control.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Every net must switch within a tenth of the core period. At 0.8 ns the
# cells are used well inside their characterized input slews (0.019 to
# 2.51 ns); the SRAM inputs keep their own Liberty limit of 0.595 ns.
set_max_transition 0.8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Input stream
set_input_delay  {*}$core_clock -max 2.8 [get_ports {in_valid in_tag[*] in_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {in_valid in_tag[*] in_data[*]}]
set_output_delay {*}$core_clock -max 2.8 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# Output stream
set_input_delay  {*}$core_clock -max 3.6 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.6 [get_ports {out_valid out_tag[*] out_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_valid out_tag[*] out_data[*]}]

# AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$axi_clock -max 8.8 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Test ports, 40 % of the period of the chain's clock; chain 15 is on axi_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max [expr {0.4 * $core_period}] $core_test_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay  {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# rst_n and axi_rst_n reach only the first stage of their two-stage
# synchronizers, which assert and release the domain reset on a clock edge.
# They are asynchronous: the zero delay only makes each a timed start point,
# the bound holds the wire to the synchronizer, and hold is not checked.
# The delay counts from the clock's ideal edge, not from the mean arrival:
# with a reference pin the 3.2 ns bound would take in the tree's latency.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay 3.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 3.2 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
