# ============================================================================
# global_route_setup.tcl : router layers, SRAM pin diodes, ECO room
# ============================================================================

source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] macro_antennas.tcl]

# The repair after global route legalizes in this session
source [file join [file dirname [info script]] eco_room_pad.tcl]
