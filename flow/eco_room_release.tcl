# ============================================================================
# eco_room_release.tcl : the ECO's density cap left to global placement
# ============================================================================

# The legalizer takes a placement blockage with a density cap as a hard
# one: at layout r13 global placement left 19.2 % in the ECO's box and the
# legalizer moved every cell out of it, so the unit's registers stood
# beside an empty box in a region of 52.4 %. Taken out once global
# placement has spread the cells, the cap holds only there, and the
# legalizer and later repairs leave the cells in the box where they are.
# (Made soft instead, at layout r14, it was written to the DEF as SOFT with
# PARTIAL, which OpenROAD's DEF reader refuses: sign-off could not read the
# layout.)
source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   [lmap value [::aec_plan::eco_room_box] {expr {round($value * $dbu)}}]
set found 0
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  if {[list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] eq $box} {
    odb::dbBlockage_destroy $blockage
    incr found
  }
}
if {$found != 1} {
  utl::error FLW 969 "$found blockages match the ECO's box [::aec_plan::eco_room_box]"
}
utl::info FLW 969 "the ECO's density cap is taken out after global placement"
