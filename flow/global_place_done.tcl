# ============================================================================
# global_place_done.tcl : pins checked, read registers freed, chains stitched
# ============================================================================

source [file join [file dirname [info script]] pins_held.tcl]
source [file join [file dirname [info script]] read_flops_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
