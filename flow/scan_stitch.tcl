# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Chains 0 to 14 shift on clk, chain 15 on axi_clk. The flops of each clock
# are ordered along a Hilbert curve over the die and cut into runs of equal
# length, so that each chain keeps to one patch of the layout and the next
# flop is mostly a neighbour. The flow's repair and legalization follow.

namespace eval ::scan_stitch {
  variable clock_chains   {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} axi_clk {15}}
  variable first_stages   {^u_\w+_sync[./]stage1\$}
  variable curve_order    11
  variable clock_gates    {sg13g2_lgcp_1 sg13g2_slgcp_1}
  variable scan_pattern   {^sg13g2_sdf}
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# Port that a clock pin's net comes from, through buffers, inverters and
# clock gates; "" where another cell drives it
proc ::scan_stitch::clock_root {iterm} {
  variable clock_gates
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $clock_gates} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Hilbert curve index
# ----------------------------------------------------------------------------

proc ::scan_stitch::curve_index {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d  [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# ----------------------------------------------------------------------------
# Flops by clock, in curve order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy])}]
set cells [expr {1 << $::scan_stitch::curve_order}]

set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp $::scan_stitch::scan_pattern [[$inst getMaster] getName]]} continue
  set clock [::scan_stitch::clock_root [$inst findITerm CLK]]
  if {![dict exists $::scan_stitch::clock_chains $clock]} {
    utl::error FLW 951 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  set gx [expr {min($cells - 1, ($x - [$die xMin]) * $cells / $span)}]
  set gy [expr {min($cells - 1, ($y - [$die yMin]) * $cells / $span)}]
  dict lappend flops $clock [list [::scan_stitch::curve_index $::scan_stitch::curve_order $gx $gy] $inst]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc ::scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan_out ports come tied low from synthesis: the tie cells and any
# buffers between them and the port go, and the port joins the last Q.
proc ::scan_stitch::drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  while {$old ne "NULL"} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$old getITerms]] > 1} {
      break
    }
    $bterm disconnect
    odb::dbNet_destroy $old
    set master [[$driver getMaster] getName]
    set old "NULL"
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set old [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
        set old "NULL"
      } elseif {$old ne "NULL"} {
        $bterm connect $old
      }
    } elseif {[regexp {^sg13g2_tie} $master]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 953 "port $name is driven by [$driver getName] ($master)"
    }
  }
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }

  # The port gets a buffer of its own, placed at its pin, which the
  # legalization that follows moves onto a row
  regexp {\[([0-9]+)\]} $name -> index
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm connect $port_net
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setDoNotTouch 1
  set pin [$bterm getBBox]
  set inside [expr {40 * [$block getDbUnitsPerMicron]}]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin] - $inside, $inside)}]
  $buffer setPlacementStatus PLACED
}

set stitched 0
dict for {clock chains} $::scan_stitch::clock_chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 954 "no scan flops on $clock"
  }
  set ordered [lmap entry [lsort -integer -index 0 [dict get $flops $clock]] {lindex $entry 1}]
  set count   [llength $chains]
  set total   [llength $ordered]

  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # A first synchronizer stage may not drive scan_out: move the last flop
    # that is none to the end.
    set end [expr {[llength $chain] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![regexp $::scan_stitch::first_stages [[lindex $chain $k] getName]]} break
    }
    if {$k < 0} {
      utl::error FLW 955 "chain [lindex $chains $c] holds first synchronizer stages only"
    }
    if {$k != $end} {
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    set index [lindex $chains $c]
    set net [::scan_stitch::port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$inst findITerm Q] getNet]
      incr stitched
    }
    ::scan_stitch::drive_port $block "scan_out\[$index\]" $net
    utl::info FLW 956 "chain $index on $clock: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}

# A buffer at each scan input: the chains are joined after the flow has
# buffered the ports, so these inputs would meet a flop directly. The
# timing repair after the tree removes buffers that it finds of no use, so
# the port buffers are kept from it.
foreach index [lsort -integer [concat {*}[dict values $::scan_stitch::clock_chains]]] {
  set net [::scan_stitch::port_net $block "scan_in\[$index\]"]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# Scan enable on every flop, for the repair that follows to buffer
set scan_en [::scan_stitch::port_net $block scan_en]
foreach inst [$block getInsts] {
  if {![regexp $::scan_stitch::scan_pattern [[$inst getMaster] getName]]} continue
  set sce [$inst findITerm SCE]
  if {[$sce getNet] eq "NULL"} {
    $sce connect $scan_en
  }
}

utl::info FLW 957 "stitched $stitched flops into [llength [concat {*}[dict values $::scan_stitch::clock_chains]]] chains"

# Supplies of the new buffers
global_connect
