# ============================================================================
# global_place_done.tcl : read registers freed, scan chains stitched
# ============================================================================

source [file join [file dirname [info script]] read_flops_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
