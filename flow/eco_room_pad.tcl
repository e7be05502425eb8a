# ============================================================================
# eco_room_pad.tcl : padding that keeps room beside aec_coef_wen
# ============================================================================

namespace eval ::eco_room {
  variable unit   u_coef_wen.
  variable margin 20.0
  variable share  0.40
}

# Every cell near the unit's registers is padded on both sides so that its
# own width is share of its padded width, and the legalizer moves the rest
# out of the zone. On layout r19's resized placement a uniform padding of
# 4 sites left 47 % in the measured region, since scan flops 35 sites wide
# take most of the area.
#
# The legalizer keeps the padding in this session only and the database
# does not hold it, so every stage that places cells sources this file
# again just before it legalizes, and the cells that its repairs added are
# padded as well. The zone reaches 10 um beyond the region that the ECO room
# check measures, so that registers which the legalizer moves take padded
# neighbours along.
#
# Only cells that the legalizer may move are padded. The repair on the
# routed layout locks every cell but its own, and a locked cell that stands
# closer to a neighbour than its padding fails check_placement.
proc ::eco_room::pad {} {
  variable unit
  variable margin
  variable share
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Unit's registers
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first $unit [string map {\\ {}} [$inst getName]]] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    utl::error FLW 979 "no register of $unit to keep room beside"
  }
  set grow [expr {round($margin * $dbu)}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $grow}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $grow}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $grow}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $grow}]

  # Cells in the zone, grouped by padding
  set site   [[lindex [$block getRows] 0] getSite]
  set width  [$site getWidth]
  set groups [dict create]
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {fill|decap|tap} [$master getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set sites [expr {int(ceil([$master getWidth] * (1.0 / $share - 1) / 2 / $width))}]
    dict lappend groups $sites $inst
    incr count
  }
  dict for {sites cells} $groups {
    set_placement_padding -instances $cells -left $sites -right $sites
  }
  utl::info FLW 978 [format "%d cells padded to %.0f %% in %.1f %.1f to %.1f %.1f um, beside %s" \
    $count [expr {100 * $share}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [string trimright $unit .]]
}

::eco_room::pad
