# ============================================================================
# limiting_paths.tcl : worst path of each timing class
# ============================================================================

source [file join [file dirname [info script]] .. flow floorplan.tcl]

foreach name {AEC_ODB AEC_SPEF AEC_CORNER AEC_MODE} {
  if {![info exists ::env($name)]} {
    puts "limiting_paths: set $name"
    exit 1
  }
}
set corner $::env(AEC_CORNER)
set mode   $::env(AEC_MODE)
set sdc    [file join [file dirname [info script]] .. constraints aec_$mode.sdc]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   [list $::aec_plan::strip_master $::aec_plan::line_master]
set views    {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
              typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
              fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}

# One corner a session, as the generated axi_clk would otherwise take in the
# clock latency of the other corners.
if {![dict exists $views $corner] || ![file exists $sdc]} {
  puts "limiting_paths: no corner $corner or mode $mode"
  exit 1
}
define_corners $corner
lassign [dict get $views $corner] cells sram_view
read_liberty -corner $corner $platform/lib/$cells.lib
foreach macro $macros {
  read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_view.lib
}
read_db $::env(AEC_ODB)

# The SPEF is read before the SDC so that the port budgets count from the
# extracted tree's mean arrival, and again after it so that the output loads
# the SDC sets reach the reduced nets. Sign-off reads it the same way.
read_spef $::env(AEC_SPEF)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Checks as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $::env(AEC_SPEF)
puts "Session $mode $corner: [file tail $::env(AEC_ODB)], [file tail $::env(AEC_SPEF)]"

# ----------------------------------------------------------------------------
# Path split
# ----------------------------------------------------------------------------

proc instance_of {pin} {
  regsub {/[^/]+$} $pin {} name
  return $name
}

proc is_output {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] && [get_property $pin direction] eq "output"}
}

# Reads one path of report_checks -format full_clock_expanded and gives its
# first and last pin, slack, the cell and wire delay of the data path, the
# number of cells, and the clock latency at the launching and capturing pins
proc split_path {text} {
  set start ""
  set from  ""
  set to    ""
  set slack ""
  set part  launch
  set edge  {launch 0 capture 0}
  set clock_pin {launch "" capture ""}
  set data  0
  set cell  0
  set wire  0
  set count 0
  set last  0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} continue
    if {[regexp {data arrival time} $line]} {
      set part required
      continue
    }
    if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      if {$part eq "required"} {
        set part capture
      }
      dict set edge $part $time
      continue
    }
    if {![regexp {^\s*(\d+)?\s+([-0-9.]+)\s+([-0-9.]+) [\^v] (\S+) \((\S+)\)} $line -> fanout delay time pin master]} continue
    if {$part eq "launch" && !$data} {
      if {$pin eq $start || ([instance_of $pin] eq $start && [is_output $pin])} {
        set data 1
        set from $pin
        if {$master ne "in"} {
          dict set clock_pin launch $last
        }
      } else {
        set last [expr {$time - [dict get $edge launch]}]
        continue
      }
    }
    if {$part eq "launch"} {
      set to $pin
      if {$master eq "in" || [is_output $pin]} {
        set cell [expr {$cell + $delay}]
        if {$master ne "in"} {
          incr count
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    } elseif {$part eq "capture" && $master ne "out"} {
      dict set clock_pin capture [expr {$time - [dict get $edge capture]}]
    }
  }
  list $from $to $slack $cell $wire $count [dict get $clock_pin launch] [dict get $clock_pin capture]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc show {class args} {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -format full_clock_expanded -fields {input_pin fanout} \
        -digits 4 -no_line_splits {*}$args
    }

    # report_checks prints one path per path group, and the least slack wins
    set worst ""
    foreach path [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end] {
      set figures [split_path $path]
      if {[lindex $figures 2] eq ""} continue
      if {$worst eq "" || [lindex $figures 2] < [lindex $worst 2]} {
        set worst   $figures
        set printed $path
      }
    }
    if {$worst eq ""} {
      puts [format "@@ %-16s %s none" $class $delay]
      continue
    }
    lassign $worst start end slack cell wire count launch capture
    set shown [lmap value [list $launch $capture] {
      if {$value eq ""} {string cat -} else {format %.4f $value}
    }]
    puts [format "@@ %-16s %s %9s  cell %.4f (%d)  wire %.4f  launch %s  capture %s  %s -> %s" \
      $class $delay $slack $cell $count $wire {*}$shown $start $end]
    puts $printed
  }
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_*" *]
set sram_out   [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_in    {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {[regexp {/A_(ADDR|DIN|BM|WEN|REN|MEN)} [get_full_name $pin]]} {
    lappend sram_in $pin
  }
}
set lane       [get_cells -hierarchical -filter "ref_name !~ RM_*" g_lane*]
set dtd        [get_cells -hierarchical u_dtd.*]
set held       [get_cells -quiet u_coef_wen.held*]

# SRAM reads and writes
show sram_read        -through $sram_out
show sram_inputs      -to $sram_in
show coef_wen         -to [get_pins -hierarchical g_lane*u_macro/A_WEN]
show to_adapt         -to [get_cells u_coef_wen.adapt*]
show to_adapt_data    -to [get_pins u_coef_wen.adapt*/D]
if {[llength $held]} {
  show from_held      -from $held
  show to_held        -to $held
}

# Lanes
show lane             -from $lane -to $lane
show lane_to_dtd      -from $lane -to $dtd

# Ports
# The output slacks read 13 to 193 ps below sign-off's, which times the
# budget's reference register with its late arrival for setup and its early
# one for hold. Take the output slacks from sign-off.
set axi_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
show in_inputs        -from [get_ports {in_valid in_tag* in_data*}]
show in_ready         -to [get_ports in_ready]
show out_ready        -from [get_ports out_ready]
show out_outputs      -to [get_ports {out_valid out_tag* out_data*}]
show axi_inputs       -from $axi_inputs
show axi_outputs      -to $axi_outputs
show scan_in_clk      -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
show scan_out_clk     -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
show scan_in_axi      -from [get_ports {scan_in[15]}]
show scan_out_axi     -to [get_ports {scan_out[15]}]
show resets           -from [get_ports {rst_n axi_rst_n}]

# Clock crossings and the whole block
show clk_to_axi_clk   -from [get_clocks clk] -to [get_clocks axi_clk]
show axi_clk_to_clk   -from [get_clocks axi_clk] -to [get_clocks clk]
show block

exit 0
