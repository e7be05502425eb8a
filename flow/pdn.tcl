# ============================================================================
# pdn.tcl : supply ring, straps and SRAM connections
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# TopMetal1 straps
# ----------------------------------------------------------------------------

# A strip's VDD! pins cover only the band of its periphery beside the pin
# edge; VDDARRAY! and VSS! cover the rest. Eight strap pairs per column put
# a VDD strap over the periphery band of both strips of every column.
set strip [[ord::get_db] findMaster $::aec_plan::strip_master]
set periphery 0.0
foreach mterm [$strip getMTerms] {
  if {[$mterm getName] ne "VDD!"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set periphery [expr {max($periphery, double([$box yMax]) / $dbu)}]
    }
  }
}

# The pitch is kept on twice the manufacturing grid, so that its half is on
# the grid; the drift over five columns stays far inside the band
set tm1_width 4.0
set tm1_pitch [expr {2 * [::aec_plan::snap [expr {$::aec_plan::column_width / 16}]]}]
set half      [expr {$tm1_width / 2 + 0.5}]

set inset $::aec_plan::strip_inset
set west_band [list [expr {$inset + $::aec_plan::strip_width - $periphery + $half}] \
                    [expr {$inset + $::aec_plan::strip_width - $half}]]
set east_band [list [expr {$::aec_plan::strip_width + $::aec_plan::channel_width - $inset + $half}] \
                    [expr {$::aec_plan::strip_width + $::aec_plan::channel_width - $inset + $periphery - $half}]]
set steps [expr {round(([lindex $east_band 0] - [lindex $west_band 0]) / $tm1_pitch)}]
set low   [expr {max([lindex $west_band 0], [lindex $east_band 0] - $steps * $tm1_pitch)}]
set high  [expr {min([lindex $west_band 1], [lindex $east_band 1] - $steps * $tm1_pitch)}]
if {$low > $high} {
  utl::error FLW 911 "no TopMetal1 pitch reaches the VDD! band of both strips in a column"
}
# Stripe offsets count from the snapped core corner to the strap centre
set core_x0    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vdd_centre [expr {fmod($::aec_plan::core_x0 + ($low + $high) / 2 - $core_x0, $tm1_pitch)}]
if {$vdd_centre < $tm1_width} {
  set vdd_centre [expr {$vdd_centre + $tm1_pitch}]
}
set tm1_offset [::aec_plan::snap $vdd_centre]
set tm1_gap    [::aec_plan::snap [expr {$tm1_pitch / 2 - $tm1_width}]]

# ----------------------------------------------------------------------------
# Straps, ring and SRAMs
# ----------------------------------------------------------------------------

# Metal5 straps sit midway between two rails, so that the stacked vias from
# the rails to TopMetal1 pass them by. The supply grid is built in three
# passes: the grid's channel repair takes the Metal1 rails to need the next
# layer up, and Metal5 runs parallel to them.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set m5_width   1.8
set m5_pitch   [expr {8 * $row_height}]
set m5_offset  [expr {$row_height / 2}]
set m5_gap     [expr {$m5_pitch / 2 - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring    -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 \
                -core_offsets 4.0
add_pdn_stripe  -grid core -layer Metal5    -width $m5_width -pitch $m5_pitch \
                -offset $m5_offset -spacing $m5_gap -starts_with POWER -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
                -offset $tm1_offset -spacing $tm1_gap -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Strips: the core's TopMetal1 straps cross their Metal4 supply pins
define_pdn_grid -macro -name strips -cells $::aec_plan::strip_master -grid_over_pg_pins
add_pdn_connect -grid strips -layers {Metal4 TopMetal1}

# Delay lines: their Metal4 pins run north to south, so Metal5 straps cross
# them, two of each net over the periphery
define_pdn_grid -macro -name lines -cells $::aec_plan::line_master -grid_over_pg_pins
add_pdn_stripe  -grid lines -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0 \
                -starts_with POWER
add_pdn_connect -grid lines -layers {Metal4 Metal5}
add_pdn_connect -grid lines -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Rails, then their stacked vias up to TopMetal1
# ----------------------------------------------------------------------------

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe  -grid rails -layer Metal1 -width 0.44 -followpins
pdngen

# The flow runs the last pass. Each stack blocks a track on every layer
# from Metal2 to Metal5, and a full array under a 4 um strap blocked enough
# of them to overflow global routing at the channel mouths; two columns of
# cuts a rail carry the current with a wide margin.
pdngen -reset
define_pdn_grid -name joins -existing
add_pdn_connect -grid joins -layers {Metal1 TopMetal1} -max_columns 2
