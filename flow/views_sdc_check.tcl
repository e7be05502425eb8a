# ============================================================================
# views_sdc_check.tcl : hand-off SDC read on the netlist at one corner
# ============================================================================

set mode      $::env(AEC_MODE)
set corner    $::env(AEC_CORNER)
set views_dir $::env(AEC_VIEWS_DIR)

foreach lib $::env(AEC_CORNER_LIBS) {
  read_liberty $lib
}
read_verilog [file join $views_dir aec.v]
link_design aec
read_spef [file join $views_dir aec_$corner.spef]
read_sdc  [file join $views_dir aec_$mode.sdc]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
check_setup -verbose

# ----------------------------------------------------------------------------
# Against the session that wrote the file
# ----------------------------------------------------------------------------

set record [open [file join $views_dir views_$mode.slack] r]
set written {}
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq $corner} {
    set written [lrange $line 1 end]
  }
}
close $record

# Worst setup and hold slack of all ends, from the inputs and to the outputs,
# as the writing session recorded them
set figures {}
foreach side {max min} {
  lappend figures [sta::time_sta_ui [sta::worst_slack_scene [lindex [sta::scenes] 0] $side]]
  foreach paths [list \
      [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side] \
      [find_timing_paths -to [all_outputs] -path_delay $side]] {
    lappend figures [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  }
}
set figures [lmap figure $figures {format %.4f $figure}]

if {$figures ne $written} {
  puts "aec_$mode.sdc at $corner: slack $figures, the writing session had $written"
  exit 1
}
puts "aec_$mode.sdc at $corner: slack $figures, as written"
