# ============================================================================
# corner_rc.tcl : the platform's wire RC scaled to sign-off's corners
# ============================================================================
#
# The platform's RC script gives one nominal capacitance a layer (and for
# the wire estimate). Sign-off times its slow corner with the capacitance
# times 1.12 and its fast corner times 0.88 (the factors that
# flow/route_repair.tcl and flow/views.tcl apply to the extracted SPEF);
# an estimate at nominal capacitance makes clk's deep tree of long wires
# 0.1 ns or more early at slow against the axi_clk trunk, whose wires are
# short (layout r19).
#
# aec_corner_rc CORNER, for a session with one corner loaded, sources the
# platform's script, then sets each layer's and each wire class's
# capacitance again, times the corner's factor; resistance stays.
# aec_corners_rc CORNERS, for a session with several, sources the script
# once and sets the scaled values for each corner with -corner. A line of
# the script that sets a capacitance and can't be read stops with an error.

namespace eval ::aec_rc {
  variable factors {slow 1.12 typ 1.0 fast 0.88}
}

proc aec_corner_rc {corner} {
  ::aec_rc::apply [list $corner] all
}

proc aec_corners_rc {corners} {
  ::aec_rc::apply $corners corner
}

proc ::aec_rc::apply {corners scope} {
  set script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(PLATFORM_DIR)]} {
    set script $::env(PLATFORM_DIR)/setRC.tcl
  }
  uplevel #0 [list source $script]
  set in [open $script]
  set lines [split [read $in] \n]
  close $in
  set count 0
  foreach corner $corners {
    if {![dict exists $::aec_rc::factors $corner]} {
      error "aec_corner_rc: no factor for corner $corner"
    }
    set k [dict get $::aec_rc::factors $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || ![string match "*-capacitance*" $line]} continue
      set words [regexp -all -inline {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      set value [lindex $words [expr {$at + 1}]]
      if {![string is double -strict $value]} {
        error "aec_corner_rc: can't read the capacitance of '$line'"
      }
      set words [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [expr {$value * $k}]]
      if {$scope eq "corner"} {
        lappend words -corner $corner
      }
      uplevel #0 $words
      incr count
    }
  }
  if {$count == 0} {
    error "aec_corner_rc: $script sets no capacitance"
  }
  return $count
}
