# ============================================================================
# macro_antennas.tcl : antenna diodes at the SRAM pins
# ============================================================================

# The SRAM views give their pins no antenna areas, so the router's antenna
# check cannot see a long wire into a macro input or out of a macro output,
# and such nets can break the rule in the GDS. A diode goes beside each
# connected macro input and beside each gate that a macro output drives.
# Nets from tie cells are short and left out.

source [file join [file dirname [info script]] floorplan.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(($::aec_plan::pin_halo + 2.0) * $dbu)}]

proc ::aec_plan::tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ::aec_plan::add_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "macro_antenna_[incr ::aec_plan::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::aec_plan::diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set side [::aec_plan::pin_side $macro]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [::aec_plan::tied $net]} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      switch $side {
        east  { set x [expr {$x + $offset}] }
        west  { set x [expr {$x - $offset - [$diode getWidth]}] }
        north { set y [expr {$y + $offset}] }
        south { set y [expr {$y - $offset - [$diode getHeight]}] }
      }
      ::aec_plan::add_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        ::aec_plan::add_diode $block $diode $net $x $y
      }
    }
  }
}

global_connect
detailed_placement
utl::info FLW 1121 "placed $::aec_plan::diodes antenna diodes at macro pins"
