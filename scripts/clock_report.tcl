# ============================================================================
# clock_report.tcl : clock skew, SRAM lead, crossings and clock slew
# ============================================================================

set scripts [file dirname [file normalize [info script]]]
set root    [file dirname $scripts]

set sram_lead_plan {0.150 0.250}
set corner_of_plan slow
set lead_corners   {slow fast}
set slack_margin   0.050
set least_lead     0.050

# Sessions as mode, corner and the parts that each one reports
set sessions {
  func  slow {tree sram slew}
  func  typ  {slew}
  func  fast {tree sram slew}
  shift slow {slew sram}
  shift typ  {slew}
  shift fast {slew sram}
}
set mode_sdcs  [dict create func $root/constraints/aec_func.sdc shift $root/constraints/aec_shift.sdc]
set extraction {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# AEC_ODB or AEC_DEF names the layout and AEC_CLOCK_WORK the folder for the
# sessions' logs. AEC_SPEF_DIR holds one SPEF a corner, named by the
# extraction corner (slow_1p08V_125C.spef). Without it, AEC_CLOCK_EXTRACT=1
# extracts the routed layout first, scaled at each corner as sign-off
# scales its capacitance; otherwise the sessions estimate the wires from
# the placement.
if {![info exists ::env(AEC_ODB)] && ![info exists ::env(AEC_DEF)]} {
  puts "clock_report: set AEC_ODB or AEC_DEF"
  exit 1
}
if {![info exists ::env(AEC_CLOCK_WORK)]} {
  puts "clock_report: set AEC_CLOCK_WORK"
  exit 1
}
if {[info exists ::env(AEC_SPEF)]} {
  puts "clock_report: AEC_SPEF would serve every corner; set AEC_SPEF_DIR instead"
  exit 1
}
set work $::env(AEC_CLOCK_WORK)
file mkdir $work

set spef_dir ""
if {[info exists ::env(AEC_SPEF_DIR)] && $::env(AEC_SPEF_DIR) ne ""} {
  set spef_dir $::env(AEC_SPEF_DIR)
} elseif {[info exists ::env(AEC_CLOCK_EXTRACT)] && $::env(AEC_CLOCK_EXTRACT) eq "1"} {
  set spef_dir $work/parasitics
  file mkdir $spef_dir
  set ::env(AEC_SPEF_OUT) $spef_dir
  if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -exit $scripts/clock_extract.tcl \
                >& $work/extract.log} message]} {
    puts "clock_report: extraction failed ($message, see $work/extract.log)"
    exit 1
  }
}

set faults 0
set fault_texts {}

proc fault {text} {
  global faults fault_texts
  puts "FAULT  $text"
  lappend fault_texts $text
  incr faults
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set program [info nameofexecutable]
set threads [ord::thread_count]
set figures [dict create]
set times   {}
foreach {mode corner parts} $sessions {
  set stem  $work/${mode}_$corner
  set data  $stem.data
  file delete -force $data
  set ::env(AEC_MODE)        $mode
  set ::env(AEC_CORNER)      $corner
  set ::env(AEC_CLOCK_PARTS) $parts
  set ::env(AEC_SDC)         [dict get $mode_sdcs $mode]
  set ::env(AEC_CLOCK_DATA)  $data
  unset -nocomplain ::env(AEC_SPEF)
  if {$spef_dir ne ""} {
    set spef $spef_dir/[dict get $extraction $corner].spef
    if {![file exists $spef]} {
      fault "$mode $corner: no parasitics $spef"
      continue
    }
    set ::env(AEC_SPEF) $spef
  }

  set start  [clock milliseconds]
  set status 0
  if {[catch {exec $program -threads $threads -exit $scripts/clock_session.tcl >& $stem.log}]} {
    set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
  }
  lappend times "$mode $corner [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

  set in [open $stem.log]
  puts "== $mode $corner"
  puts [string trimright [read $in]]
  puts ""
  close $in

  if {![file exists $data]} {
    fault "$mode $corner: the session ended with status $status and no figures (see $stem.log)"
    continue
  }
  set in [open $data]
  set found [read $in]
  close $in
  dict set figures $mode $corner $found
  incr faults [dict get $found faults]
  set in [open $stem.log]
  foreach line [split [read $in] \n] {
    if {[string match "FAULT  *" $line]} {
      lappend fault_texts [string range $line 7 end]
    }
  }
  close $in
  if {$status && ![dict get $found faults]} {
    fault "$mode $corner: the session ended with status $status"
  }
}

# ----------------------------------------------------------------------------
# SRAM lead and slacks
# ----------------------------------------------------------------------------

# Shift of the slow-corner lead over which one mode and corner keeps every
# slack at the margin: {least most}, or "" where a slack is missing. More
# lead moves slack ps for ps from the SRAM input setup and the
# read-register hold to the read-register setup and the SRAM input hold.
proc shift_range {entry} {
  global slack_margin
  foreach key {read_setup read_hold input_setup input_hold} {
    set $key [dict get $entry $key]
    if {[set $key] eq ""} {
      return ""
    }
  }
  list [expr {max($slack_margin - $read_setup, $slack_margin - $input_hold)}] \
       [expr {min($read_hold - $slack_margin, $input_setup - $slack_margin)}]
}

proc shown {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

proc shown_range {range} {
  if {$range eq ""} {
    return -
  }
  lassign $range least most
  if {$least > $most} {
    return none
  }
  format "%.3f to %.3f" $least $most
}

set sram_sessions {}
foreach {mode corner parts} $sessions {
  if {"sram" in $parts} {
    lappend sram_sessions $mode $corner
  }
}
set macros {}
foreach {mode corner} $sram_sessions {
  if {![dict exists $figures $mode $corner srams]} {
    fault "$mode $corner: no SRAM figures"
    continue
  }
  foreach name [dict keys [dict get $figures $mode $corner srams]] {
    if {$name ni $macros} {
      lappend macros $name
    }
  }
}

puts "SRAM clock lead (mean arrival at its read registers less that at A_CLK) and worst slacks (ns)"
puts [format "%-44s  %-5s  %-6s  %5s  %6s  %6s  %6s  %6s  %6s  %s" macro mode corner reads lead \
  "read" "read" "input" "input" "shift, all slacks at least [format %.3f $slack_margin]"]
puts [format "%-44s  %-5s  %-6s  %5s  %6s  %6s  %6s  %6s  %6s" "" "" "" "" "" setup hold setup hold]
set shifts [dict create]
foreach name $macros {
  foreach {mode corner} $sram_sessions {
    if {![dict exists $figures $mode $corner srams $name]} {
      fault "$name: no figures in $mode at $corner"
      continue
    }
    set entry [dict get $figures $mode $corner srams $name]
    set range [shift_range $entry]
    dict set shifts $name $mode $corner $range
    puts [format "%-44s  %-5s  %-6s  %5d  %6s  %6s  %6s  %6s  %6s  %s" $name $mode $corner [dict get $entry reads] \
      {*}[lmap key {lead read_setup read_hold input_setup input_hold} {shown [dict get $entry $key]}] \
      [shown_range $range]]
    foreach key {lead read_setup read_hold input_setup input_hold} text {
      "no lead, for want of read registers or clock arrivals"
      "no timed read path" "no timed read path" "no timed input pin" "no timed input pin"
    } {
      if {[dict get $entry $key] eq ""} {
        fault "$name in $mode at $corner: $text"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Lead windows
# ----------------------------------------------------------------------------

# Each SRAM leads its read registers by the least lead at slow and at fast,
# and its slow-corner lead lies inside the plan's window narrowed to the
# range in which its four slacks keep the margin at both corners in both
# modes; where the two have nothing in common, inside that range alone. A
# change to the tree is taken to shift the lead equally at both corners.
puts ""
puts "SRAM lead against its window at $corner_of_plan (ns): the plan's [join $sram_lead_plan { to }] narrowed by its slacks"
puts [format "%-44s  %7s  %7s  %-16s  %-16s  %s" macro "lead" "at fast" "slack range" window ""]
set outside {}
foreach name $macros {
  set lead ""
  set fast ""
  if {[dict exists $figures func $corner_of_plan srams $name]} {
    set lead [dict get $figures func $corner_of_plan srams $name lead]
  }
  if {[dict exists $figures func fast srams $name]} {
    set fast [dict get $figures func fast srams $name lead]
  }
  set both ""
  foreach {mode corner} $sram_sessions {
    if {![dict exists $shifts $name $mode $corner] || [dict get $shifts $name $mode $corner] eq ""} {
      set both ""
      break
    }
    lassign [dict get $shifts $name $mode $corner] least most
    if {$both eq ""} {
      set both [list $least $most]
    } else {
      set both [list [expr {max($least, [lindex $both 0])}] [expr {min($most, [lindex $both 1])}]]
    }
  }
  if {$lead eq "" || $fast eq "" || $both eq ""} {
    puts [format "%-44s  %7s  %7s  -" $name [shown $lead] [shown $fast]]
    continue
  }
  foreach value [list $lead $fast] corner {slow fast} {
    if {$value < $least_lead} {
      lappend outside [format "SRAM %s leads its read registers by %.3f ns at %s, under the least lead of %.3f" \
        $name $value $corner $least_lead]
    }
  }
  set range [list [expr {$lead + [lindex $both 0]}] [expr {$lead + [lindex $both 1]}]]
  set window [list [expr {max([lindex $sram_lead_plan 0], [lindex $range 0])}] \
                   [expr {min([lindex $sram_lead_plan 1], [lindex $range 1])}]]
  set source "the plan narrowed by its slacks"
  if {[lindex $window 0] > [lindex $window 1]} {
    set window $range
    set source "its slacks' range, which misses the plan"
  }
  set verdict ""
  if {[lindex $window 0] > [lindex $window 1]} {
    set verdict "no lead keeps its slacks"
    lappend outside [format "SRAM %s leads its read registers by %.3f ns at %s, and no lead keeps its slacks at %.3f ns" \
      $name $lead $corner_of_plan $slack_margin]
  } elseif {$lead < [lindex $window 0] || $lead > [lindex $window 1]} {
    set verdict "outside"
    lappend outside [format "SRAM %s leads its read registers by %.3f ns at %s, outside its window %.3f to %.3f (%s)" \
      $name $lead $corner_of_plan {*}$window $source]
  }
  puts [string trimright [format "%-44s  %7.3f  %7.3f  %-16s  %-16s  %s" $name $lead $fast \
    [shown_range $range] [shown_range $window] $verdict]]
}
foreach text $outside {
  fault $text
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

puts ""
puts "Worst slew on the clock network (ns)"
puts [format "%-5s  %-6s  %6s  %6s  %6s  %5s  %s" mode corner pins limit worst over pin]
foreach {mode corner parts} $sessions {
  if {"slew" ni $parts} continue
  if {![dict exists $figures $mode $corner slew]} {
    puts [format "%-5s  %-6s  %6s" $mode $corner -]
    continue
  }
  set slew [dict get $figures $mode $corner slew]
  puts [format "%-5s  %-6s  %6d  %6s  %6s  %5d  %s" $mode $corner [dict get $slew pins] \
    [shown [dict get $slew limit]] [shown [dict get $slew worst]] [dict get $slew over] [dict get $slew pin]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# With AEC_CLOCK_PENDING, a fault of a kind that the open-item list names
# (axi_clk_offset for the crossing's mean arrivals, sram_clock_lead for an
# SRAM's lead or order) is reported as open and does not fail the report,
# as sign-off treats its own pending items; every other fault still fails
# it, and so does a fault count that the texts do not account for.
puts ""
puts "Sessions: [join $times {, }]"
set listed {}
if {[info exists ::env(AEC_CLOCK_PENDING)] && $::env(AEC_CLOCK_PENDING) ne ""} {
  set in [open $::env(AEC_CLOCK_PENDING)]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+\S} $line -> row]} {
      lappend listed $row
    }
  }
  close $in
}
set open 0
set failing 0
foreach text $fault_texts {
  set kind ""
  if {[string match "*mean axi_clk arrival at the crossing registers*" $text]} {
    set kind axi_clk_offset
  } elseif {[regexp {^(\S+ \S+: )?SRAM \S+ (leads its read registers by|is clocked after its read registers)} $text]} {
    set kind sram_clock_lead
  }
  if {$kind ne "" && $kind in $listed} {
    puts "OPEN   $text (listed in $::env(AEC_CLOCK_PENDING) as $kind)"
    incr open
  } else {
    incr failing
  }
}
if {[llength $fault_texts] != $faults} {
  puts "clock_report: $faults faults counted, [llength $fault_texts] read"
  incr failing
}
if {$failing} {
  puts "CLOCK REPORT FAILED: $faults faults, $failing not on the open-item list"
  exit 1
}
if {$open} {
  puts "CLOCK REPORT OPEN: $open faults, each of a kind listed in $::env(AEC_CLOCK_PENDING)"
  exit 0
}
puts "CLOCK REPORT PASSED"
exit 0
