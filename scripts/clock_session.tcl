# ============================================================================
# clock_session.tcl : clock figures of one corner and mode
# ============================================================================

source [file join [file dirname [info script]] .. flow floorplan.tcl]

foreach name {AEC_CORNER AEC_MODE AEC_CLOCK_PARTS AEC_SDC AEC_CLOCK_DATA} {
  if {![info exists ::env($name)]} {
    puts "clock_session: set $name"
    exit 1
  }
}
set corner       $::env(AEC_CORNER)
set mode         $::env(AEC_MODE)
set parts        $::env(AEC_CLOCK_PARTS)
set clocks       {clk axi_clk}
set max_mean_gap 0.100

# ----------------------------------------------------------------------------
# Layout, library, constraints and parasitics
# ----------------------------------------------------------------------------

# AEC_ODB names a database of the same tool, or AEC_DEF a DEF; AEC_SDC the
# constraints of the mode; AEC_SPEF extracted parasitics of the corner, else
# the wires are estimated from the placement
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   [list $::aec_plan::strip_master $::aec_plan::line_master]
set views    {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
              typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
              fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}

# One corner a session: with several loaded, the latency of the generated
# axi_clk takes in delays of the other corners.
if {![dict exists $views $corner]} {
  puts "clock_session: no corner $corner, only [dict keys $views]"
  exit 1
}
define_corners $corner
lassign [dict get $views $corner] cells sram_view
read_liberty -corner $corner $platform/lib/$cells.lib
foreach macro $macros {
  read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_view.lib
}

if {[info exists ::env(AEC_ODB)]} {
  read_db $::env(AEC_ODB)
} elseif {[info exists ::env(AEC_DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  read_def $::env(AEC_DEF)
} else {
  puts "clock_session: set AEC_ODB or AEC_DEF"
  exit 1
}

# The mode SDCs count port budgets from the tree's mean arrival, which the
# sign-off command's SDC procedures take only once told that the tree exists.
set ::clock_tree_built 1

# The SDC is read through a wrapper that keeps each transition limit it sets.
# Every one but a data-path limit is held against the clock network, the
# tightest winning, so that none is missed.
set transition_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  if {"-data_path" ni $args} {
    lappend ::transition_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list sdc_max_transition {*}$args]
}
read_sdc $::env(AEC_SDC)
rename set_max_transition {}
rename sdc_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Without sign-off's parasitics, the estimate takes the capacitance of the
# corner as sign-off does (flow/corner_rc.tcl).
source [file join [file dirname [info script]] .. flow corner_rc.tcl]
if {[info exists ::env(AEC_SPEF)]} {
  source $platform/setRC.tcl
  read_spef $::env(AEC_SPEF)
  set parasitics $::env(AEC_SPEF)
} else {
  aec_corner_rc $corner
  estimate_parasitics -placement
  set parasitics "estimated from the placement, capacitance times [dict get $::aec_rc::factors $corner]"
}
puts "Session $mode $corner: [file tail $::env(AEC_SDC)], $cells, parasitics $parasitics"

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set faults  0
set figures [dict create corner $corner mode $mode]

proc fault {text} {
  global faults mode corner
  puts "FAULT  $mode $corner: $text"
  incr faults
}

proc instance_of {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  return $name
}

proc plain {name} {
  string map {\\ {}} $name
}

proc stats {values} {
  set n [llength $values]
  if {!$n} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  list $n [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $n}] [lindex $sorted end]
}

# Least slack of the paths found, or "" where none is timed
proc least_slack {paths} {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

# Rising-edge latency of a clock pin, midway between early and late:
# {clock seconds} or ""
proc rise_arrival {pin} {
  global corner
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2}]]
    }
  }
  return ""
}

# Sinks of each clock: register clock pins, with the SRAM clock pins apart;
# clock gates pass the clock on and are no sinks
set arrival [dict create]
set kind    [dict create]
if {"tree" in $parts || "sram" in $parts} {
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst  [instance_of $pin]
    set odb   [$block findInst $inst]
    if {$odb eq "NULL"} continue
    set master [$odb getMaster]
    if {[string match *lgcp* [$master getName]]} continue
    dict set kind $inst [expr {[$master isBlock] ? "sram" : "flop"}]
    set found [rise_arrival $pin]
    if {$found ne ""} {
      dict set arrival $inst $found
    }
  }
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

proc place_of {inst} {
  global block dbu
  set box [[$block findInst $inst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {max(0, min($::aec_plan::columns - 1, int(($x - $::aec_plan::core_x0) / $::aec_plan::column_width)))}]
  set tier [expr {$y > $::aec_plan::spine_y1 ? "north" : ($y < $::aec_plan::spine_y0 ? "south" : "spine")}]
  list $column $tier
}

if {"tree" in $parts} {
  puts ""
  puts "Insertion delay at the register clock pins (ns, midway between early and late)"
  puts [format "%-6s  %-8s  %-5s  %6s  %7s  %7s  %7s  %7s" corner clock sinks count min mean max skew]
  foreach clock $clocks {
    foreach sink {flop sram} {
      set values {}
      dict for {inst entry} $arrival {
        lassign $entry on time
        if {$on eq $clock && [dict get $kind $inst] eq $sink} {
          lappend values $time
        }
      }
      lassign [stats $values] n low mean high
      if {!$n} continue
      puts [format "%-6s  %-8s  %-5s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" $corner $clock $sink $n \
        $low $mean $high [expr {$high - $low}]]
    }
  }

  # Mean arrival of the clk flops by column and tier, west to east
  puts ""
  puts "Mean clk arrival at the flops by column and tier (ns)"
  puts [format "%-6s  %-6s  %s" corner tier "column 0 to 4"]
  set sums [dict create]
  dict for {inst entry} $arrival {
    lassign $entry on time
    if {$on ne "clk" || [dict get $kind $inst] ne "flop"} continue
    dict lappend sums [place_of $inst] $time
  }
  foreach tier {north spine south} {
    set row {}
    for {set c 0} {$c < $::aec_plan::columns} {incr c} {
      if {[dict exists $sums [list $c $tier]]} {
        lassign [stats [dict get $sums [list $c $tier]]] n low mean high
        lappend row [format "%6.3f (%4d)" $mean $n]
      } else {
        lappend row [format "%13s" -]
      }
    }
    puts [format "%-6s  %-6s  %s" $corner $tier [join $row "  "]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock lead and the slacks around it
# ----------------------------------------------------------------------------

# Read registers: the flops that an A_DOUT pin reaches through buffers
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          dict set found [plain [$inst getName]] 1
        } elseif {[regexp {^sg13g2_buf} $master]} {
          lappend queue [[$inst findITerm X] getNet]
        }
      }
    }
  }
  dict keys $found
}

# Worst setup and hold slack over the SRAM pins that are timed against A_CLK
proc input_slacks {macro} {
  set setup ""
  set hold  ""
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_(ADDR|DIN|BM)\[|^A_(WEN|REN|MEN)$} [[$iterm getMTerm] getName]]} continue
    set pin [get_pins [plain [$macro getName]]/[[$iterm getMTerm] getName]]
    foreach side {setup hold} property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {[set $side] eq "" || $slack < [set $side]} {
        set $side $slack
      }
    }
  }
  list $setup $hold
}

if {"sram" in $parts} {
  set srams [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name  [plain [$macro getName]]
    set reads [read_registers $macro]
    set lead  ""
    set times {}
    foreach read $reads {
      if {[dict exists $arrival $read]} {
        lappend times [lindex [dict get $arrival $read] 1]
      }
    }
    if {[dict exists $arrival $name] && [llength $times]} {
      lassign [stats $times] n low mean high
      set lead [expr {$mean - [lindex [dict get $arrival $name] 1]}]
      if {$lead < 0} {
        fault "SRAM $name is clocked after its read registers ([format %.3f $lead] ns)"
      }
    }
    set clock_pin [get_pins $name/A_CLK]
    set read_setup [least_slack [find_timing_paths -from $clock_pin -path_delay max \
                                   -group_path_count 1 -endpoint_path_count 1]]
    set read_hold  [least_slack [find_timing_paths -from $clock_pin -path_delay min \
                                   -group_path_count 1 -endpoint_path_count 1]]
    lassign [input_slacks $macro] input_setup input_hold
    dict set srams $name [dict create reads [llength $reads] lead $lead \
      read_setup $read_setup read_hold $read_hold input_setup $input_setup input_hold $input_hold]
  }
  dict set figures srams $srams
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------

# Registers that launch or capture a path between the two clocks, each on
# its own clock's side
if {"tree" in $parts} {
  set side [dict create clk {} axi_clk {}]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
      dict set side $from [instance_of [get_property $path startpoint]] 1
      dict set side $to   [instance_of [get_property $path endpoint]] 1
    }
  }

  puts ""
  puts "Mean arrival at the crossing registers (ns)"
  puts [format "%-6s  %-12s  %-12s  %s" corner "clk (count)" "axi_clk" "axi_clk less clk"]
  set means {}
  foreach clock $clocks {
    set times {}
    foreach inst [dict keys [dict get $side $clock]] {
      if {[dict exists $arrival $inst] && [lindex [dict get $arrival $inst] 0] eq $clock} {
        lappend times [lindex [dict get $arrival $inst] 1]
      }
    }
    lassign [stats $times] n low mean high
    lappend means $mean $n
  }
  lassign $means clk_mean clk_count axi_mean axi_count
  if {!$clk_count || !$axi_count} {
    fault "no crossing registers found ($clk_count on clk, $axi_count on axi_clk)"
  } else {
    set gap [expr {$axi_mean - $clk_mean}]
    puts [format "%-6s  %6.3f (%3d)  %6.3f (%3d)  %+7.3f" $corner $clk_mean $clk_count $axi_mean $axi_count $gap]
    if {abs($gap) > $max_mean_gap} {
      fault [format "mean axi_clk arrival at the crossing registers is %+.3f ns from clk's, over %.3f" \
        $gap $max_mean_gap]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock network slew
# ----------------------------------------------------------------------------

# Every pin on the nets from the clock sources, through each cell whose
# output carries a clock (buffers, inverters, clock gates, muxes), down to
# the register and SRAM clock pins
proc clock_network_pins {} {
  global block
  set pins  {}
  set queue {}
  set seen  [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      lappend pins [get_ports [get_full_name $source]]
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [get_pins [plain [$inst getName]]/[[$output getMTerm] getName]]
        if {[llength [get_property $pin clocks]]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $pins
}

if {"slew" in $parts} {
  set pins [clock_network_pins]
  if {![llength $transition_limits]} {
    fault "[file tail $::env(AEC_SDC)] sets no transition limit"
    set limit ""
  } else {
    set limit [tcl::mathfunc::min {*}$transition_limits]
  }
  set worst      ""
  set worst_pin  ""
  set over       0
  set unknown    0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      incr unknown
      continue
    }
    if {$worst eq "" || $slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      fault [format "clock slew %.3f ns at %s, over the limit of %.3f ns" $slew [get_full_name $pin] $limit]
      incr over
    }
  }
  if {![llength $pins] || $worst eq ""} {
    fault "no clock network pins with a slew"
  }
  if {$unknown} {
    fault "$unknown clock network pins have no slew"
  }
  puts ""
  puts "Clock network slew (ns)"
  puts [format "%-5s  %-6s  %6s  %6s  %6s  %5s  %s" mode corner pins limit worst over pin]
  set shown [lmap value [list $limit $worst] {
    if {$value eq ""} {string cat -} else {format %.3f $value}
  }]
  puts [format "%-5s  %-6s  %6d  %6s  %6s  %5d  %s" $mode $corner [llength $pins] {*}$shown $over $worst_pin]
  dict set figures slew [dict create pins [llength $pins] limit $limit worst $worst pin $worst_pin over $over]
}

# ----------------------------------------------------------------------------
# Figures for the report
# ----------------------------------------------------------------------------

dict set figures faults $faults
set out [open $::env(AEC_CLOCK_DATA) w]
puts $out $figures
close $out
exit [expr {$faults ? 1 : 0}]
