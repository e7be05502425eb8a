# ============================================================================
# sram_lead_windows.tcl : clock lead windows of single SRAMs
# ============================================================================

# SRAM instance and the window of its clock lead at the slow corner, as
# {least most} in ns. The clock report holds every SRAM not listed here to
# the planned window.
set sram_lead_windows [dict create]
