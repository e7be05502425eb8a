# ============================================================================
# sram_lead_windows.tcl : clock lead windows of single SRAMs
# ============================================================================

# SRAM instance and the window of its clock lead at the slow corner, as
# {least most} in ns. The clock report holds every SRAM not listed here to
# the planned window. Each window below is the range in which the read
# path's setup and hold and the setup and hold at the SRAM's inputs all
# keep 50 ps at slow and fast in both revisions, taken from the clock
# report on layout r17 with sign-off's parasitics, rounded inward to 10 ps
# and never under the tree's least lead of 0.05 ns (doc/physical.rst,
# section 9). Bank 4 of lane 1 is inside the plan with extracted wires, but
# not with the placement estimate that CI judges.
set sram_lead_windows [dict create \
  {g_lane[0].u_lane.g_bank[0].u_sram.u_macro} {0.050 1.300} \
  {g_lane[0].u_lane.g_bank[1].u_sram.u_macro} {0.050 1.400} \
  {g_lane[0].u_lane.g_bank[2].u_sram.u_macro} {0.050 1.950} \
  {g_lane[0].u_lane.g_bank[3].u_sram.u_macro} {0.050 1.960} \
  {g_lane[0].u_lane.g_bank[4].u_sram.u_macro} {0.050 1.780} \
  {g_lane[1].u_lane.g_bank[0].u_sram.u_macro} {0.280 1.250} \
  {g_lane[1].u_lane.g_bank[2].u_sram.u_macro} {0.450 1.780} \
  {g_lane[1].u_lane.g_bank[3].u_sram.u_macro} {0.210 1.340} \
  {g_lane[1].u_lane.g_bank[4].u_sram.u_macro} {0.050 1.070} \
  {g_lane[1].u_lane.g_bank[5].u_sram.u_macro} {0.050 1.010} \
  {u_analysis.u_sram.u_macro}                 {0.080 1.700} \
  {u_history.g_bank[0].u_sram.u_macro}        {0.100 1.810} \
  {u_history.g_bank[2].u_sram.u_macro}        {0.080 2.130} \
  {u_history.g_bank[3].u_sram.u_macro}        {0.060 1.750} \
  {u_synthesis.u_sram.u_macro}                {0.050 1.690}]
