# ============================================================================
# pins_held.tcl : signal pins still as the release abstract has them
# ============================================================================

# The flow's pin placement step runs the pin placer even when every pin is
# fixed. The layout stops after global placement, before its database is
# written, if either step moved, added or freed a pin.

source [file join [file dirname [info script]] abstract_pins.tcl]

set block    [ord::get_db_block]
set abstract $::env(AEC_PIN_ABSTRACT)
set pins     [lindex [::abstract_pins::load $abstract] 1]

set moved {}
set ports [::abstract_pins::ports $block]
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend moved "$name (no such port)"
  }
}
dict for {name bterm} $ports {
  if {![dict exists $pins $name]} {
    lappend moved "$name (not in the abstract)"
    continue
  }
  set expected [lsort [dict get $pins $name boxes]]
  set found [::abstract_pins::boxes $bterm]
  if {$found ne $expected} {
    lappend moved "$name ($found, the abstract has $expected)"
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
      lappend moved "$name ([$bpin getPlacementStatus])"
    }
  }
}
if {[llength $moved]} {
  utl::error FLW 1019 "pins differ from $abstract: [join $moved {; }]"
}
utl::info FLW 1020 "every signal pin is where $abstract has it"
