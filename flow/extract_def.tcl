# ============================================================================
# extract_def.tcl : OpenROAD extraction of a routed DEF
# ============================================================================

# The layout tool's own extraction read SRAM clock leads at layout r22 up
# to 48 ps short of those on sign-off's parasitics, which OpenROAD's
# extraction of the same layout gives to the ps; the clock stage on the
# routed layout and the clock report therefore extract here. AEC_EXTRACT_DEF
# names the layout and AEC_EXTRACT_SPEF the nominal SPEF to write.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(AEC_EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(AEC_EXTRACT_SPEF)
