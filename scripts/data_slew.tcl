# ============================================================================
# data_slew.tcl : worst data transition and pins over the limit
# ============================================================================

# AEC_ODB names the final layout, AEC_CORNER the corner and AEC_SPEF that
# corner's extracted parasitics; the functional SDC gives the limit.
set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views    {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
              typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
              fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}

foreach name {AEC_ODB AEC_CORNER AEC_SPEF} {
  if {![info exists ::env($name)]} {
    puts "data_slew: set $name"
    exit 1
  }
}
set corner $::env(AEC_CORNER)
lassign [dict get $views $corner] cells sram_view
read_liberty $platform/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_view.lib
}
read_db $::env(AEC_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/aec_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(AEC_SPEF)

# ----------------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------------

set limit 0.8
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr count
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts [format "%-5s data pins %7d  worst %.3f ns at %s  over %.1f ns: %d  cells %d" \
  $corner $count $worst $worst_pin $limit $over $cells]
