# ============================================================================
# rows.tcl : rows cut at the macros, keep-outs, a density cap
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# The kit needs no well taps. Rows stop at each macro's outline, and a hard
# blockage covers the halo on its pin edge, so that the keep-out holds in
# every placer however it reads instance halos.
cut_rows -halo_width_x 0 -halo_width_y 0

# The macro gaps leave row pieces of a few sites between two strips and
# between a strip and the core's edge. A filler there would put its n-well
# inside the gap that keeps the macros' wells apart, so pieces narrower
# than any channel or spine row are taken out.
set block [ord::get_db_block]
set narrow_row 10.0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round($narrow_row * [$block getDbUnitsPerMicron])} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 912 "removed $removed row pieces narrower than $narrow_row um in the macro gaps"
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
    continue
  }
  set depth [tcl::mathfunc::max [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set box   [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [::aec_plan::pin_side $inst] {
    west  { set keep [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east  { set keep [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { set keep [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { set keep [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  odb::dbBlockage_create $block {*}$keep $inst
}

# Cells beside a delay line's side break Metal1 spacing to its obstruction
# and the 1.8 um p-well between its n-well and theirs, so its sides keep a
# gap free.
set side_gap [expr {round($::aec_plan::side_gap * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::aec_plan::line_master} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side_gap}] [$box yMin] [$box xMin] [$box yMax] $inst
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $side_gap}] [$box yMax] $inst
}

# The deck reads a strip's n-well as a net of its own, and wants 2.2 um of
# p-well between it and a cell's n-well. The first spine row above the
# south tier and the last below the north tier start within 0.3 um of the
# strips' short edges, so a band along both edges of the spine stays free
# of cells. A row halo of cut_rows did not serve here: it follows the
# strips' own axes, which are turned.
set end_gap [expr {round($::aec_plan::end_gap * [$block getDbUnitsPerMicron])}]
set core    [$block getCoreArea]
set spine_y0 [expr {round($::aec_plan::spine_y0 * [$block getDbUnitsPerMicron])}]
set spine_y1 [expr {round($::aec_plan::spine_y1 * [$block getDbUnitsPerMicron])}]
odb::dbBlockage_create $block [$core xMin] $spine_y0 [$core xMax] [expr {$spine_y0 + $end_gap}]
odb::dbBlockage_create $block [$core xMin] [expr {$spine_y1 - $end_gap}] [$core xMax] $spine_y1

# ----------------------------------------------------------------------------
# Density cap at the mouth of channel 2 south
# ----------------------------------------------------------------------------

# Everything between the south tier of column 2 and the spine passes the
# last 100 um of that channel, where the double-talk unit's cells also sit;
# its vertical tracks overflowed at global route. Fewer cells there leave
# Metal2 and Metal4 to the wires that pass. A cap over the whole channel
# only moved the overflow into the spine. The cap holds in global
# placement; the legalizer takes this blockage as a hard one and empties
# it (no cell there at layouts r12 and r14, the two measured), which the
# routes since were judged with.
set mouth_depth   100.0
set mouth_density 40
lassign [::aec_plan::channel_range 2] x0 x1
create_blockage -region [list [expr {$x0 + $::aec_plan::pin_halo}] [expr {$::aec_plan::spine_y0 - $mouth_depth}] \
                              [expr {$x1 - $::aec_plan::pin_halo}] $::aec_plan::spine_y0] \
  -max_density $mouth_density
