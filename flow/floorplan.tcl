# ============================================================================
# floorplan.tcl : outline, tiers, columns and macro slots
# ============================================================================

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

namespace eval ::aec_plan {
  variable margin        20.0
  variable columns       5
  variable channel_width 251.04
  variable spine_height  402.205
  variable pin_halo      6.0
  variable end_gap       3.0
  variable side_gap      2.5
  variable manufacturing 0.005

  # Gap between any two macros. The kit's SRAMs draw their NWell up to
  # their outline on every edge that another macro can face, Metal3 up to
  # it and Metal1 and Metal2 within 0.11 um of it. Two macros that abut
  # therefore join their wells and bring their metals closer than the
  # rules allow: at layout r15 the kit's decks marked NW.a (0.62 um) at
  # the delay lines' top corners, NW.b1 (1.8 um) and Mn.b (0.21 um) along
  # every abutment. The gap clears the largest of the kit's rules that
  # apply between shapes of two macros, counted in full from each outline.
  # Between two strips it is rounded up to twice the site width (0.48 um),
  # so that each strip moves by whole sites and tracks. Above a delay line
  # it is rounded up to the row height (3.78 um): a line moved by 2.1 um
  # (five tracks) at the first try (layout r18a) sat 0.16 um under a
  # Metal1 rail, and the router left ten spacing violations and a short at
  # two of its pins; a whole row keeps its pins where they were against
  # the rails and the tracks.
  variable macro_rules {
    NW.b1 1.8  NW.a 0.62  NW.b 0.62  PWB.c 0.62  Act.b 0.21  Gat.b 0.18
    Cnt.b 0.18  M1.b 0.18  Mn.b 0.21  V1.b 0.22  Vn.b 0.22
  }
  variable pitch_x 0.48
  variable pitch_y 3.78

  # 512x64 strip upright (LEF 784.48 x 191.34 turned), 256x32 as drawn
  variable strip_master  RM_IHPSG13_1P_512x64_c2_bm_bist
  variable strip_width   191.34
  variable strip_height  784.48
  variable line_master   RM_IHPSG13_1P_256x32_c2_bm_bist
  variable line_width    416.64
  variable line_height   118.78

  # Strips of each column, west to east, as unit and first bank, by the
  # lane count of the netlist; a column holds four banks. At two lanes a
  # lane owns eight banks: 0 to 3 for microphone L, 4 to 7 for L + 2.
  variable column_maps {
    4 {{g_lane[0] 0} {g_lane[1] 0} {u_history 0} {g_lane[2] 0} {g_lane[3] 0}}
    2 {{g_lane[0] 0} {g_lane[0] 4} {u_history 0} {g_lane[1] 0} {g_lane[1] 4}}
  }
  variable column_banks  4

  # Delay lines with the column boundary they straddle
  variable line_units    {u_analysis 1 u_synthesis 4}

  # Pin sides, the layers that may carry their pins, and the range along the
  # edge: the mouth of the centre channel or the spine. The pins themselves
  # come from the release abstract, and the floorplan check holds them to
  # these.
  variable pin_inset     4.0
  variable pin_groups {
    north {clk axi_clk rst_n axi_rst_n s_axil_*}
    south {scan_en test_mode scan_in* scan_out*}
    west  {in_*}
    east  {out_*}
  }
  variable pin_layers {
    north {Metal2 Metal4}
    south {Metal2 Metal4}
    west  {Metal3}
    east  {Metal3}
  }

  # ----------------------------------------------------------------------------
  # Derived outline
  # ----------------------------------------------------------------------------

  variable column_width  [expr {2 * $strip_width + $channel_width}]
  variable core_width    [expr {$columns * $column_width}]
  variable core_height   [expr {2 * $strip_height + $spine_height}]
  variable die_width     [expr {$core_width + 2 * $margin}]
  variable die_height    [expr {$core_height + 2 * $margin}]

  variable core_x0       $margin
  variable core_y0       $margin
  variable core_x1       [expr {$margin + $core_width}]
  variable core_y1       [expr {$margin + $core_height}]
  variable spine_y0      [expr {$core_y0 + $strip_height}]
  variable spine_y1      [expr {$spine_y0 + $spine_height}]

  # Largest rule between two macros, and the gaps that clear it
  proc macro_rule {} {
    variable macro_rules
    set rule ""
    set value 0.0
    foreach {name space} $macro_rules {
      if {$space > $value} {
        lassign [list $name $space] rule value
      }
    }
    list $rule $value
  }
  proc pitch_ceil {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
  }
  # Strips stand back from each column edge by half the gap, so that two
  # columns' strips are a full gap apart; a delay line stands a gap below
  # the north tier
  variable strip_inset   [expr {[pitch_ceil [lindex [macro_rule] 1] [expr {2 * $pitch_x}]] / 2}]
  variable strip_gap     [expr {2 * $strip_inset}]
  variable line_gap      [pitch_ceil [lindex [macro_rule] 1] $pitch_y]

  proc snap {value} {
    variable manufacturing
    expr {round($value / $manufacturing) * $manufacturing}
  }

  # Column c spans [column_x0, column_x0 + column_width]
  proc column_x0 {column} {
    variable core_x0
    variable column_width
    snap [expr {$core_x0 + $column * $column_width}]
  }

  # Channel between the two strips of a column
  proc channel_range {column} {
    variable strip_width
    variable channel_width
    variable strip_inset
    set x0 [snap [expr {[column_x0 $column] + $strip_inset + $strip_width}]]
    list $x0 [snap [expr {$x0 + $channel_width - 2 * $strip_inset}]]
  }

  # Column and slot bank {column bank} of a unit's strip, or "" where the
  # map has none
  proc strip_column {lanes unit bank} {
    variable column_maps
    variable column_banks
    if {![dict exists $column_maps $lanes]} {
      return ""
    }
    set column 0
    foreach entry [dict get $column_maps $lanes] {
      lassign $entry owner first
      if {$owner eq $unit && $bank >= $first && $bank < $first + $column_banks} {
        return [list $column [expr {$bank - $first}]]
      }
      incr column
    }
    return ""
  }

  # Lane count of a design: the number of distinct g_lane[N] among the
  # strip instance names
  proc lane_count {names} {
    set lanes {}
    foreach name $names {
      if {[regexp {^g_lane\[(\d+)\]} [string map {\\ {}} $name] -> lane] && $lane ni $lanes} {
        lappend lanes $lane
      }
    }
    llength $lanes
  }

  # Strip slot {x y orientation pin_side}: bank 0 and 1 north, 2 and 3
  # south, even banks west; pins always face the channel.
  proc strip_slot {column bank} {
    variable strip_width
    variable channel_width
    variable core_y0
    variable spine_y1
    variable strip_inset
    set x [snap [expr {[column_x0 $column] + $strip_inset}]]
    if {$bank % 2} {
      set x [snap [expr {[column_x0 $column] + $strip_width + $channel_width - $strip_inset}]]
      set orientation R270
      set side west
    } else {
      set orientation R90
      set side east
    }
    set y [expr {$bank < 2 ? $spine_y1 : $core_y0}]
    list $x [snap $y] $orientation $side
  }

  # Delay line slot: centred on a column boundary, a macro gap below the
  # north tier, pins facing south into the spine
  proc line_slot {boundary} {
    variable line_width
    variable line_height
    variable spine_y1
    variable line_gap
    set x [snap [expr {[column_x0 $boundary] - $line_width / 2}]]
    set y [snap [expr {$spine_y1 - $line_gap - $line_height}]]
    list $x $y R0 south
  }

  # ----------------------------------------------------------------------------
  # Pin edges, read from the design database
  # ----------------------------------------------------------------------------

  # Side of a box {x0 y0 x1 y1} that the box {px0 py0 px1 py1} lies nearest
  proc nearest_side {box pins} {
    lassign $box x0 y0 x1 y1
    lassign $pins px0 py0 px1 py1
    set gaps [dict create west [expr {$px0 - $x0}] south [expr {$py0 - $y0}] \
                          east [expr {$x1 - $px1}] north [expr {$y1 - $py1}]]
    lindex [lsort -stride 2 -index 1 -real $gaps] 0
  }

  # Edge of the master that holds its signal pins, in the master's frame
  proc master_pin_side {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    nearest_side [list 0 0 [$master getWidth] [$master getHeight]] [bounds $pins]
  }

  # Edge of a placed instance that holds its signal pins, in the die's frame
  proc pin_side {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set box [$inst getBBox]
    nearest_side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [bounds $pins]
  }

  proc bounds {boxes} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
    list $x0 $y0 $x1 $y1
  }

  # Range {low high} along its edge that a side's pins must keep to
  proc pin_range {side} {
    variable pin_inset
    variable spine_y0
    variable spine_y1
    if {$side in {north south}} {
      lassign [channel_range 2] low high
    } else {
      lassign [list $spine_y0 $spine_y1] low high
    }
    list [expr {$low + $pin_inset}] [expr {$high - $pin_inset}]
  }

  # ----------------------------------------------------------------------------
  # Outline for a given cell area
  # ----------------------------------------------------------------------------

  # Area of rows left between the macros and their keep-outs
  proc free_area {channel spine} {
    variable columns
    variable strip_width
    variable strip_height
    variable line_width
    variable line_height
    variable line_units
    variable pin_halo
    variable side_gap
    variable end_gap
    variable strip_inset
    set core_width [expr {$columns * (2 * $strip_width + $channel)}]
    set channels   [expr {2 * $columns * $strip_height * ($channel - 2 * $strip_inset - 2 * $pin_halo)}]
    set spines     [expr {$core_width * $spine}]
    set ends       [expr {2 * $core_width * $end_gap}]
    set lines      [expr {[dict size $line_units] * ($line_width + 2 * $side_gap) * ($line_height + $pin_halo)}]
    expr {$channels + $spines - $ends - $lines}
  }

  # Channel and spine grown or shrunk by one factor until the cells take
  # the target share of the free area
  proc fit {cell_area utilization} {
    variable channel_width
    variable spine_height
    set low  0.2
    set high 5.0
    for {set step 0} {$step < 60} {incr step} {
      set scale [expr {($low + $high) / 2}]
      set free [free_area [expr {$channel_width * $scale}] [expr {$spine_height * $scale}]]
      if {$cell_area / $free > $utilization} {
        set low $scale
      } else {
        set high $scale
      }
    }
    list [snap [expr {$channel_width * $high}]] [snap [expr {$spine_height * $high}]]
  }

  proc die_area {} {
    variable die_width
    variable die_height
    format "0 0 %.3f %.3f" $die_width $die_height
  }

  proc core_area {} {
    variable core_x0
    variable core_y0
    variable core_x1
    variable core_y1
    format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1
  }
}

# ----------------------------------------------------------------------------
# Run alone
# ----------------------------------------------------------------------------

# tclsh flow/floorplan.tcl die|core gives the flow its areas; fit takes the
# cell area of a placed layout after the flop swap and prints the channel
# width and spine height that give it the target share (62 %) of the rows.
if {[info exists argv0] && [file tail $argv0] eq "floorplan.tcl"} {
  switch -- [lindex $argv 0] {
    die     { puts [::aec_plan::die_area] }
    core    { puts [::aec_plan::core_area] }
    gaps    {
      puts [format "rule %s %.3f strip_gap %.3f line_gap %.3f" {*}[::aec_plan::macro_rule] \
              $::aec_plan::strip_gap $::aec_plan::line_gap]
    }
    fit {
      lassign [lrange $argv 1 end] cell_area utilization
      if {$utilization eq ""} {
        set utilization 0.62
      }
      lassign [::aec_plan::fit $cell_area $utilization] channel spine
      set width  [expr {$::aec_plan::columns * (2 * $::aec_plan::strip_width + $channel) + 2 * $::aec_plan::margin}]
      set height [expr {2 * $::aec_plan::strip_height + $spine + 2 * $::aec_plan::margin}]
      puts [format "channel_width %.3f spine_height %.3f die %.3f x %.3f" $channel $spine $width $height]
    }
    default {
      puts stderr "usage: tclsh floorplan.tcl die|core|gaps|fit CELL_AREA_UM2 \[UTILIZATION\]"
      exit 1
    }
  }
}
