# ============================================================================
# pins.tcl : signal pins fixed where the release abstract has them
# ============================================================================

# The chip that takes release 1.0 takes a later one only with the same
# boundary, so every signal pin is copied from the abstract (layer, box and
# place) and fixed, and the pin placer finds nothing to move. The floorplan
# check still holds each pin to its side in the plan.

source [file join [file dirname [info script]] abstract_pins.tcl]

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set abstract $::env(AEC_PIN_ABSTRACT)
lassign [::abstract_pins::load $abstract] die pins

# ----------------------------------------------------------------------------
# Outline and ports against the abstract
# ----------------------------------------------------------------------------

set area [$block getDieArea]
if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] ne $die} {
  utl::error FLW 1013 "the die [$area xMin] [$area yMin] [$area xMax] [$area yMax] is not the die $die of $abstract"
}

set ports [::abstract_pins::ports $block]
set missing [lmap name [dict keys $ports] {
  if {[dict exists $pins $name]} continue
  set name
}]
set extra [lmap name [dict keys $pins] {
  if {[dict exists $ports $name]} continue
  set name
}]
if {[llength $missing]} {
  utl::error FLW 1014 "$abstract has no pin for the ports [join [lsort -dictionary $missing] {, }]"
}
if {[llength $extra]} {
  utl::error FLW 1015 "$abstract has pins for [join [lsort -dictionary $extra] {, }], which the netlist lacks"
}

dict for {name bterm} $ports {
  set direction [dict get $pins $name direction]
  if {[$bterm getIoType] ne $direction} {
    utl::error FLW 1016 "port $name is [$bterm getIoType] in the netlist and $direction in $abstract"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

dict for {name bterm} $ports {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box [dict get $pins $name boxes] {
    lassign $box layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 1017 "pin $name of $abstract is on $layer, which the technology lacks"
    }
    odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
}

utl::info FLW 1018 "fixed [dict size $ports] signal pins from $abstract"
