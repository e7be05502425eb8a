# ============================================================================
# sram_lead_windows_bad.tcl : lead window table that the final layout misses
# ============================================================================

# Bank 0 of lane 1 leads by about 0.22 ns at slow, inside the plan, so only
# its own window below can fail it. Bank 1 of lane 0 leads by 0.5 to 0.7 ns,
# outside the plan, and its own wide window must clear it. Bank 9 does not
# exist.
set sram_lead_windows [dict create \
  {g_lane[1].u_lane.g_bank[0].u_sram.u_macro} {0.050 0.100} \
  {g_lane[0].u_lane.g_bank[1].u_sram.u_macro} {0.000 2.000} \
  {g_lane[0].u_lane.g_bank[9].u_sram.u_macro} {0.150 0.250}]
