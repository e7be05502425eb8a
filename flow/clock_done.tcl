# ============================================================================
# clock_done.tcl : SRAM clock lead, axi_clk delay trunk, repair after the tree
# ============================================================================

namespace eval ::clock_done {
  variable sram_lead      0.200
  variable lead_corner    slow
  variable corners        {slow fast}
  variable lead_tolerance 0.050
  variable least_lead     0.050
  variable reach          500.0
  variable repeat_span    400.0
  variable wire_delay     0.0001
  variable sram_cell      sg13g2_buf_8
  variable max_fanout     8
  variable trunk_cell     sg13g2_buf_4
  variable trunk_pitch    12.0
  variable max_trunk      24
  variable clock_gates    {sg13g2_lgcp_1 sg13g2_slgcp_1}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With AEC_CORNER_RC=1 every estimate of this stage (the SRAM leads, the
# axi_clk trunk, the repair after the tree) takes sign-off's capacitance
# at each corner, times 1.12 at slow and 0.88 at fast (flow/corner_rc.tcl),
# in place of the nominal one: at r19 the trunk, balanced at nominal
# capacitance, left axi_clk 0.188 ns ahead of clk at slow once extracted.
# AEC_CORNER_RC=0 rebuilds release 1.0's layout r19 as it was.
if {[info exists ::env(AEC_CORNER_RC)] && $::env(AEC_CORNER_RC) eq "1"} {
  source [file join [file dirname [info script]] corner_rc.tcl]
  set count [aec_corners_rc $::clock_done::corners]
  utl::info FLW 977 "clock stage estimates at sign-off's corner capacitance: $count values for [join $::clock_done::corners {, }]"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge latency at a pin, midway between early and late, or ""
proc ::clock_done::arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc ::clock_done::mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

# Distance of a lead from the planned window. A late SRAM costs its read
# path, an early one only setup on its inputs, which have nanoseconds to
# spare, so a lead below the window counts four times.
proc ::clock_done::cost {lead} {
  variable sram_lead
  variable lead_tolerance
  set low  [expr {$sram_lead - $lead_tolerance}]
  set high [expr {$sram_lead + $lead_tolerance}]
  if {$lead < $low} {
    return [expr {4 * ($low - $lead)}]
  }
  expr {$lead > $high ? $lead - $high : 0.0}
}

proc ::clock_done::pin_of {iterm} {
  get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Ungated nets of the clk tree, upright polarity
# ----------------------------------------------------------------------------

# {net driver level} for each net that the clk port reaches through buffers
# and an even number of inverters, clock gates not passed
proc ::clock_done::tree_nets {block port} {
  variable clock_gates
  set found {}
  set level [list [list [[$block findBTerm $port] getNet] 0]]
  for {set depth 0} {[llength $level]} {incr depth} {
    set next {}
    foreach entry $level {
      lassign $entry net parity
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {!$parity && $driver ne ""} {
        lappend found [list $net $driver $depth]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {$master in $clock_gates} continue
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
          set out [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
          lappend next [list [$out getNet] [expr {$parity ^ [string match *inv* $master]}]]
        }
      }
    }
    set level $next
  }
  return $found
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Each SRAM's clock pin moves to the ungated tree net nearby whose arrival
# comes closest to the planned lead before its read registers. The tree
# builder balances the SRAMs with the flops, which leaves the read path
# without the lead that it needs.
proc ::clock_done::read_clocks {macro} {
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
          dict set found [$inst getName] [pin_of [$inst findITerm CLK]]
        } elseif {[regexp {^sg13g2_buf} $master]} {
          lappend queue [[$inst findITerm X] getNet]
        }
      }
    }
  }
  dict values $found
}

proc ::clock_done::fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Own buffer beside an SRAM's clock pin, driven from the net it hangs on
proc ::clock_done::sram_buffer {block macro} {
  variable sram_cell
  set clock [$macro findITerm A_CLK]
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sram_clock* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$clock getAvgXY] found px py
  set offset [expr {($::aec_plan::pin_halo + 4.0) * $dbu}]
  switch [::aec_plan::pin_side $macro] {
    east  { set px [expr {$px + $offset}] }
    west  { set px [expr {$px - $offset}] }
    north { set py [expr {$py + $offset}] }
    south { set py [expr {$py - $offset}] }
  }
  set buffer [insert_buffer -buffer_cell $sram_cell -load_pins [pin_of $clock] \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                -buffer_name sram_clock -net_name sram_clock]
  $block findInst [get_full_name $buffer]
}

# A buffer far from the tree net that it now hangs on goes beside that
# net's driver, so that the long wire hangs on the buffer and not on the tree
proc ::clock_done::near_driver {block buffer net} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$buffer findITerm A] getAvgXY] found bx by
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found dx dy
    if {(abs($dx - $bx) + abs($dy - $by)) / double($dbu) > 100.0} {
      $buffer setLocation [expr {round($dx)}] [expr {round($dy)}]
    }
  }
}

# The SRAM's buffer takes its input from the ungated tree net whose
# arrival, with the wire to it and the buffer's own delay, comes closest to
# the planned lead. A far net gets the buffer beside its driver, so that
# the long wire hangs on the new buffer and not on the tree.
proc ::clock_done::hang_srams {block buffers reach} {
  variable sram_lead
  variable lead_corner
  variable wire_delay
  variable max_fanout
  set dbu  [$block getDbUnitsPerMicron]
  set nets [tree_nets $block clk]
  set moved 0
  dict for {name buffer} $buffers {
    set macro [$block findInst $name]
    set clock [$macro findITerm A_CLK]
    set input [$buffer findITerm A]
    set times [lmap pin [read_clocks $macro] {arrival $pin $lead_corner}]
    set target [expr {[mean $times] - $sram_lead}]
    set now    [arrival [pin_of $clock] $lead_corner]
    set delay  [expr {$now - [arrival [pin_of $input] $lead_corner]}]
    lassign [$clock getAvgXY] found px py
    set best ""
    foreach entry $nets {
      lassign $entry net driver depth
      if {$net eq [$input getNet] || [fanout $net] >= $max_fanout} continue
      if {[string match sram_clock* [[$driver getInst] getName]]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
      if {$distance > $reach} continue
      set time [arrival [pin_of $driver] $lead_corner]
      if {$time eq ""} continue
      set arrival [expr {$time + $delay + $wire_delay * $distance}]
      set miss [expr {[cost [expr {$target + $sram_lead - $arrival}]] + 0.01 * abs($arrival - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $dx $dy $distance]
      }
    }
    set stay [expr {[cost [expr {$target + $sram_lead - $now}]] + 0.01 * abs($now - $target)}]
    if {$best eq "" || [lindex $best 0] >= $stay} continue
    lassign $best miss net dx dy distance
    $input disconnect
    $input connect $net
    near_driver $block $buffer $net
    incr moved
  }
  return $moved
}

# Buffer taken out again, the SRAM back on the net it came from
proc ::clock_done::drop_buffer {block buffer net} {
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc ::clock_done::lead {macro {corner ""}} {
  variable lead_corner
  if {$corner eq ""} {
    set corner $lead_corner
  }
  set reads [read_clocks $macro]
  expr {[mean [lmap pin $reads {arrival $pin $corner}]] \
          - [arrival [pin_of [$macro findITerm A_CLK]] $corner]}
}

# SRAMs whose lead lies outside the plan get their own clock buffer, which
# then moves along the tree. Each round corrects for the loads that the one
# before changed, and an SRAM that those loads have pushed outside the plan
# gets its buffer then (at layout r07 one SRAM that started inside ended 19
# ps after its read registers). A buffer that made the lead worse by the
# cost above goes again.
source [file join [file dirname [info script]] floorplan.tcl]
set buffers [dict create]
set before  [dict create]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [dict exists $buffers [$macro getName]]} continue
    set clock [$macro findITerm A_CLK]
    if {[$clock getNet] eq "NULL" || ![llength [::clock_done::read_clocks $macro]]} continue
    set lead [::clock_done::lead $macro]
    if {abs($lead - $::clock_done::sram_lead) <= $::clock_done::lead_tolerance} continue
    dict set before  [$macro getName] [list $lead [$clock getNet]]
    dict set buffers [$macro getName] [::clock_done::sram_buffer $block $macro]
  }
  # The last round looks three times as far for an early enough net
  set reach [expr {$round < 3 ? $::clock_done::reach : 3 * $::clock_done::reach}]
  estimate_parasitics -placement
  set moved [::clock_done::hang_srams $block $buffers $reach]
  utl::info FLW 961 "round $round: [dict size $buffers] SRAM clock buffers, $moved moved along the tree"
}
estimate_parasitics -placement
set dropped 0
dict for {name buffer} $buffers {
  lassign [dict get $before $name] lead net
  set macro [$block findInst $name]
  if {[::clock_done::cost [::clock_done::lead $macro]] > [::clock_done::cost $lead]} {
    ::clock_done::drop_buffer $block $buffer $net
    incr dropped
  }
}
utl::info FLW 963 "[expr {[dict size $buffers] - $dropped}] SRAM clock buffers kept, $dropped taken out"
# An SRAM that still leads its read registers by less than the least lead
# at either corner moves up the tree, one buffer level at a time: the
# rounds above judge the slow corner alone, and at layout r09 two SRAMs
# that they left level with their registers were 6 and 16 ps late at the
# fast corner.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![llength [::clock_done::read_clocks $macro]]} continue
  set clock [$macro findITerm A_CLK]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set least [tcl::mathfunc::min {*}[lmap corner $::clock_done::corners {::clock_done::lead $macro $corner}]]
    if {$least >= $::clock_done::least_lead} break
    # The input of the SRAM's own buffer moves, never the clock pin itself:
    # at layout r16 an SRAM clock pin hung straight on an upper tree net was
    # driven through 390 um of wire by a tree buffer, at 0.69 ns of slew
    # against its limit of 0.595 ns.
    set buffer [::clock_done::sram_buffer $block $macro]
    set pin [$buffer findITerm A]
    set up [$pin getNet]
    for {set level 0} {$level < 4} {incr level} {
      set driver ""
      foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)} [[$driver getMaster] getName]]} {
        set up ""
        break
      }
      set up [[$driver findITerm A] getNet]
      if {[::clock_done::fanout $up] < $::clock_done::max_fanout} break
    }
    if {$up eq "" || [::clock_done::fanout $up] >= $::clock_done::max_fanout} break
    $pin disconnect
    $pin connect $up
    ::clock_done::near_driver $block $buffer $up
    utl::info FLW 965 [format "%s moved up to %s, least lead was %.3f ns" [$macro getName] [$up getName] $least]
  }
}

# An SRAM's own buffer that went beside a far driver drives the whole way
# back to the SRAM: at layout r18 lane 0's bank 2 moved up four levels and
# its buffer stood 1,900 um from the clock pin, at 1.39 ns of slew on the
# placement estimate. Repeaters of the same cell, evenly spaced along the
# way, keep each stretch under repeat_span.
set repeated 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock [$macro findITerm A_CLK]
  if {[$clock getNet] eq "NULL"} continue
  set buffer ""
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sram_clock* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} continue
  lassign [[$buffer findITerm X] getAvgXY] found bx by
  lassign [$clock getAvgXY] found px py
  set span [expr {(abs($px - $bx) + abs($py - $by)) / double($dbu)}]
  set count [expr {int(ceil($span / $::clock_done::repeat_span)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {double($i) / ($count + 1)}]
    set x [expr {($bx + $f * ($px - $bx)) / double($dbu)}]
    set y [expr {($by + $f * ($py - $by)) / double($dbu)}]
    insert_buffer -buffer_cell $::clock_done::sram_cell -load_pins [::clock_done::pin_of $clock] \
      -location [list $x $y] -buffer_name sram_clock_repeat -net_name sram_clock_repeat
    incr repeated
  }
  if {$count > 0} {
    utl::info FLW 975 [format "%s: %d repeaters over %.0f um from its clock buffer" [$macro getName] $count $span]
  }
}
utl::info FLW 976 "$repeated SRAM clock repeaters"

set leads {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock] && [llength [::clock_done::read_clocks $macro]]} {
    lappend leads [::clock_done::lead $macro]
  }
}
utl::info FLW 964 [format "SRAM leads at the %s corner from %.3f to %.3f ns" $::clock_done::lead_corner \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# ----------------------------------------------------------------------------
# Room on the leaves of aec_coef_wen
# ----------------------------------------------------------------------------

# The ECO revision hangs eight new registers on the leaves that clock
# aec_coef_wen's registers, so each of those leaves keeps two sinks free
# under the fanout limit. A register of another unit on such a leaf moves
# to the nearest other leaf that has two free sinks itself, the register
# with the nearest such leaf first. At layout r12 one of the unit's four
# leaves had seven sinks.
proc ::clock_done::coef_register {inst} {
  expr {[string first u_coef_wen. [string map {\\ {}} [$inst getName]]] == 0
        && [[$inst getMaster] isSequential]}
}

proc ::clock_done::driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# The net that a clock net is buffered from: up through buffers to a port,
# a clock gate or an inverter. A register moves only between leaves of one
# such root, or its clock would change.
proc ::clock_done::root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set room_leaves [dict create]
foreach inst [$block getInsts] {
  if {![::clock_done::coef_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set room_leaves [$net getName] $net
  }
}
set other_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && ![dict exists $room_leaves [$net getName]]} {
    lappend other_leaves $net
  }
}
set room_limit [expr {$::clock_done::max_fanout - 2}]
set room_moved 0
dict for {name net} $room_leaves {
  set root [::clock_done::root $net]
  set same_root [lmap other $other_leaves {expr {[::clock_done::root $other] eq $root ? $other : [continue]}}]
  while {[::clock_done::fanout $net] > $room_limit} {
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [::clock_done::coef_register [$iterm getInst]]} continue
      if {![[[$iterm getInst] getMaster] isSequential]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach other $same_root {
        if {[::clock_done::fanout $other] > $room_limit - 1} continue
        set centre [::clock_done::driver_centre $other]
        if {$centre eq ""} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $iterm $other]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 967 "leaf $name keeps [::clock_done::fanout $net] sinks: no register to move"
      break
    }
    lassign $best iterm other
    $iterm disconnect
    $iterm connect $other
    incr room_moved
    utl::info FLW 966 [format "%s moved from %s to %s, %.1f um away" \
      [[$iterm getInst] getName] $name [$other getName] [expr {double($best_distance) / $dbu}]]
  }
}
utl::info FLW 968 "leaves of aec_coef_wen: [join [lmap {name net} $room_leaves {format {%s %d} $name [::clock_done::fanout $net]}] {, }] sinks; $room_moved registers moved"

# ----------------------------------------------------------------------------
# axi_clk delay trunk
# ----------------------------------------------------------------------------

# The axi_clk tree reaches its few registers about 1 ns before the clk tree
# reaches its many, and the crossings would miss hold. Buffers placed in a
# column below the axi_clk pin delay the whole tree until the mean arrivals
# at the crossing registers match at both corners.
set ::clock_done::crossing [dict create clk {} axi_clk {}]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    foreach {clock point} [list $from startpoint $to endpoint] {
      regsub {/[^/]+$} [get_full_name [get_property $path $point]] {} inst
      set cell [$block findInst $inst]
      if {$cell eq "NULL" || [$cell findITerm CLK] eq "NULL"} continue
      dict set ::clock_done::crossing $clock $inst [::clock_done::pin_of [$cell findITerm CLK]]
    }
  }
}

proc ::clock_done::gaps {} {
  variable crossing
  variable corners
  set found {}
  foreach corner $corners {
    set means {}
    foreach clock {clk axi_clk} {
      set times {}
      foreach pin [dict values [dict get $crossing $clock]] {
        set time [arrival $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      lappend means [mean $times]
    }
    lappend found [expr {[lindex $means 1] - [lindex $means 0]}]
  }
  return $found
}

set port    [$block findBTerm axi_clk]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {[$pin_box yMin] / double($dbu) - 30.0}]

# Each buffer goes behind the one before, so the trunk runs down the
# channel in order; it stops where one more would widen the worst gap
estimate_parasitics -placement
set gaps  [::clock_done::gaps]
set step  {}
set net   axi_clk
set added 0
while {$added < $::clock_done::max_trunk && [lindex $gaps 0] < 0} {
  if {[llength $step]} {
    set worst  [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    set coming [tcl::mathfunc::max {*}[lmap gap $gaps delta $step {expr {abs($gap + $delta)}}]]
    if {$coming >= $worst} break
  }
  set location [list $trunk_x [expr {$trunk_y - $added * $::clock_done::trunk_pitch}]]
  set buffer [insert_buffer -buffer_cell $::clock_done::trunk_cell -net [get_nets $net] \
                -location $location -buffer_name axi_clk_trunk -net_name axi_clk_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  set net  [[$inst findITerm X] getNet]
  set net  [$net getName]
  estimate_parasitics -placement
  set next [::clock_done::gaps]
  set step [lmap gap $gaps later $next {expr {$later - $gap}}]
  set gaps $next
  incr added
}
utl::info FLW 962 [format "axi_clk delay trunk of %d %s: mean axi_clk less clk at the crossings %s ns" \
  $added $::clock_done::trunk_cell [join [lmap gap $gaps {format %+.3f $gap}] " / "]]

# Finer last step
#
# One trunk buffer moves the crossing by about 0.12 ns at slow and 0.06 ns
# at fast, so at trial layout r20 only one trunk length met 0.1 ns at both
# corners, with 17 ps to spare at fast. A smaller cell, either after the
# trunk or in place of its last buffer, then brings the worse corner's gap
# down to the least that any of them gives, which is the middle of the range
# in which both corners pass. Each candidate is tried on the estimate and
# taken out again.
proc ::clock_done::worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

proc ::clock_done::trunk_end {block} {
  set net [[$block findBTerm axi_clk] getNet]
  set last ""
  for {set level 0} {$level < 64} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^axi_clk_(trunk|trim)} [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    set last $next
    set net [[$next findITerm X] getNet]
  }
  list $last $net
}

# A trial cell goes again with its loads back on its input net
proc ::clock_done::take_out {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
                sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set choice [list [::clock_done::worst_gap $gaps] keep "" $gaps]
foreach cell $trim_cells {
  lassign [::clock_done::trunk_end $block] last end_net
  set location [list $trunk_x [expr {$trunk_y - $added * $::clock_done::trunk_pitch}]]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$end_net getName]] \
                -location $location -buffer_name axi_clk_trim -net_name axi_clk_trim]
  set inst [$block findInst [get_full_name $buffer]]
  estimate_parasitics -placement
  set trial [::clock_done::gaps]
  if {[::clock_done::worst_gap $trial] < [lindex $choice 0]} {
    set choice [list [::clock_done::worst_gap $trial] append $cell $trial]
  }
  ::clock_done::take_out $inst
  if {$last ne "" && [string match axi_clk_trunk* [$last getName]]} {
    set master [$last getMaster]
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [::clock_done::gaps]
    if {[::clock_done::worst_gap $trial] < [lindex $choice 0]} {
      set choice [list [::clock_done::worst_gap $trial] replace $cell $trial]
    }
    $last swapMaster $master
  }
}
lassign $choice worst action cell gaps
lassign [::clock_done::trunk_end $block] last end_net
switch $action {
  append {
    set location [list $trunk_x [expr {$trunk_y - $added * $::clock_done::trunk_pitch}]]
    insert_buffer -buffer_cell $cell -net [get_nets [$end_net getName]] \
      -location $location -buffer_name axi_clk_trim -net_name axi_clk_trim
  }
  replace {
    $last swapMaster [[ord::get_db] findMaster $cell]
  }
}
estimate_parasitics -placement
set gaps [::clock_done::gaps]
utl::info FLW 1120 [format "axi_clk trunk's last step: %s%s, mean axi_clk less clk at the crossings %s ns" \
  $action [expr {$cell eq "" ? "" : " $cell"}] [join [lmap gap $gaps {format %+.3f $gap}] " / "]]

# ----------------------------------------------------------------------------
# Constraints against the tree, then repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(AEC_CONSTRAINTS)/aec_flow.sdc

estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] eco_room_pad.tcl]
detailed_placement
estimate_parasitics -placement
