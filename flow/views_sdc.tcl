# ============================================================================
# views_sdc.tcl : hand-off SDC of one mode, port budgets resolved
# ============================================================================

set mode      $::env(AEC_MODE)
set views_dir $::env(AEC_VIEWS_DIR)
set corners   {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(AEC_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(AEC_FINAL_ODB)

# Each corner reads the SPEF view that its own session wrote
foreach corner $corners {
  read_spef -corner $corner [file join $views_dir aec_$corner.spef]
}

# ----------------------------------------------------------------------------
# Mode constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets take the reference pin that at_mean_arrival picks once the
# tree is built. With all three corners loaded it is the register nearest
# the mean arrival at each of them, so one file serves every corner, and
# write_sdc names that pin outright.
set ::clock_tree_built 1
read_sdc $::env(AEC_MODE_SDC)

set written [file join $views_dir aec_${mode}_written.sdc]
write_sdc $written

# write_sdc names the slow library in each set_driving_cell, and a session
# with only another corner loaded stops at that name. The option is dropped
# so that the cell comes from whichever library is loaded.
set in  [open $written r]
set out [open [file join $views_dir aec_$mode.sdc] w]
while {[gets $in line] >= 0} {
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  puts $out $line
}
close $in
close $out
file delete $written

# ----------------------------------------------------------------------------
# Slack for the read-back
# ----------------------------------------------------------------------------

# Worst setup and hold slack of all ends, of the paths from the inputs and
# of those to the outputs, at each corner
set record [open [file join $views_dir views_$mode.slack] w]
foreach corner $corners {
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    foreach paths [list \
        [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -scenes $corner] \
        [find_timing_paths -to [all_outputs] -path_delay $side -scenes $corner]] {
      lappend figures [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
  }
  puts $record [list $corner {*}[lmap figure $figures {format %.4f $figure}]]
}
close $record

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
check_setup -verbose
