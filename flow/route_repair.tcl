# ============================================================================
# route_repair.tcl : setup repair by ECO on the routed layout
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Routed layout and constraints after the tree
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db  $::env(AEC_ROUTED_ODB)
read_sdc $::env(AEC_ROUTED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The rules are nominal only; sign-off's slow corner takes their capacitance
# times 1.12 and its fast corner times 0.88. At layout r11 the repair, on
# nominal wires, left u_dtd.mac_y[8] at +0.30 ns, where sign-off read +0.019
# (and the ECO revision -0.0004): a single-drive AOI gate there drives 158 fF
# with a 2 ns slew. Each corner therefore reads a copy scaled as sign-off
# scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_route_repair.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 [file join [file dirname [info script]] scale_spef.py] \
    $results/6_0_route_repair.spef $factor $results/6_0_route_repair_$corner.spef
  read_spef -corner $corner $results/6_0_route_repair_$corner.spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# SRAM clock leads and the axi_clk trunk, set on the extracted wires
source [file join [file dirname [info script]] route_clocks.tcl]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Cells stay where they stand and no logic is rebuilt, so that the routed
# neighbours keep their wires. Hold is repaired to 20 ps on the extracted
# wires: at trial layout r22 a margin just under zero left a scan path
# into u_dtd.gain at 4 ps at sign-off's fast corner.
# Sign-off's slow corner takes 12 % more wire capacitance than these nominal
# rules; on the wire-bound window read path that cost 0.67 ns at layout r03,
# so setup is repaired to a 0.3 ns margin, and slew and load to 15 %.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.3 \
  -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap
repair_timing -hold -hold_margin 0.02

# Shift mode times the reset pins for hold from each clock's mean arrival,
# and the functional constraints that the flow reads leave that hold
# unchecked. A synchronizer's first stage can sit on a leaf later than the
# mean: at layout r07 the axi_clk one missed hold by 2 ps at the fast
# corner. A delay cell ahead of each first stage covers it; the pins' 3.2 ns
# bound in functional mode has about 3 ns to spare.
foreach name {u_core_reset_sync.stage1$_DFF_P_ u_axi_reset_sync.stage1$_DFF_P_} {
  insert_buffer -load_pins [get_pins "$name/D"] -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name reset_hold_delay -net_name reset_hold
}

# Every input port drives a buffer before any logic. The flow buffers the
# ports at placement, but the repair after the clock tree can take such a
# buffer out: at layout r23 18 AXI4-Lite inputs met logic directly, which
# sign-off's port_buffers check failed. Each such port gets a buffer again
# ahead of its logic loads; an antenna diode stays on the port's net.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|antenna)} $master]} continue
    lappend loads [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  if {![llength $loads]} continue
  insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_1 -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
utl::info FLW 1117 "$port_buffers input ports buffered again"

# SRAM inputs whose slew comes within 15 % of the macros' slow-corner limit
# get a buffer of their own. At layout r07 the repair left a delay line's
# address pin at 0.626 ns, behind a gate with a slow input, against the
# Liberty's 0.595 ns.
set macro_slew_limit 0.5952
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[regexp {CLK$} [get_full_name $pin]] || [get_nets -quiet -of_objects $pin] eq ""} continue
    if {[get_property $pin slew_max] > 0.85 * $macro_slew_limit} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
        -buffer_name macro_input_buffer -net_name macro_input
    }
  }
}

unset_dont_touch $::route_clocks::held_cells
unset_dont_touch $::route_clocks::held_nets

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $added])}]
set touched [concat $added $resized]
utl::info FLW 971 "[llength $added] cells added, [llength $resized] resized, $removed removed"
foreach inst $added {
  utl::info FLW 973 "added [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
  utl::info FLW 974 "resized [$inst getName] ([dict get $masters [$inst getName]] to [[$inst getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------------

# Every other placed cell is locked for the legalizer and released after it
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $touched {
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] eco_room_pad.tcl]
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "[dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/6_0_route_repair_drc.rpt -verbose 1

# The SRAM leads once more, on the repaired layout's wires
::route_clocks::settle
global_route -end_incremental
check_antennas -report_file $reports/6_0_route_repair_antennas.log
::route_clocks::extract $results/6_0_route_repaired
::route_clocks::report $srams

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db  $results/6_1_fill.odb
file copy -force $::env(AEC_ROUTED_SDC) $results/6_1_fill.sdc
write_def $results/6_1_fill.def
