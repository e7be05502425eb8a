# ============================================================================
# aec_shift.sdc : scan shift mode timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

# The tester drives both clock pins with the same slow waveform, in phase.
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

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

# Shift: every flop loads its scan input, clock gates are held open and the
# resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The functional limit is kept, because the nets and their drivers are the
# same in both modes.
set_max_transition 0.8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets, 40 % of the shift period
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]
set budget     [expr {0.4 * $shift_period}]

# Scan chains 0 to 14 shift on clk, chain 15 on axi_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max $budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0     $core_scan_inputs
set_output_delay {*}$core_clock -max $budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0     $core_scan_outputs
set_input_delay  {*}$axi_clock  -max $budget [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_clock  -min 0.0     [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock  -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock  -min 0.0     [get_ports {scan_out[15]}]

# Resets drive the register clears directly and are timed to each domain
set_input_delay  {*}$core_clock -max $budget [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0.0     [get_ports rst_n]
set_input_delay  {*}$axi_clock  -max $budget [get_ports axi_rst_n]
set_input_delay  {*}$axi_clock  -min 0.0     [get_ports axi_rst_n]

# Mode pins and the functional ports, held by the tester during shift
set core_inputs [get_ports {scan_en test_mode in_valid in_tag[*] in_data[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_tag[*] out_data[*]}]
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$core_clock -max $budget $core_inputs
set_input_delay  {*}$core_clock -min 0.0     $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0     $core_outputs
set_input_delay  {*}$axi_clock  -max $budget $axi_inputs
set_input_delay  {*}$axi_clock  -min 0.0     $axi_inputs
set_output_delay {*}$axi_clock  -max $budget $axi_outputs
set_output_delay {*}$axi_clock  -min 0.0     $axi_outputs
