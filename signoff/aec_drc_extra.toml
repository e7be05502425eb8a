# ============================================================================
# aec_drc_extra.toml : the kit's extra DRC rules on a final GDS
# ============================================================================
#
# The whole runs of aec and aec_eco leave the kit's extra rules out, as a
# release of over 10,000 cells does. This configuration runs them once on a
# closing layout, with --only drc and a folder of its own:
#
#   signoff run signoff/aec_drc_extra.toml --only drc -D aec_build=FOLDER --out OUT
#
# FOLDER is the base's or the ECO revision's build folder.

include = ["signoff/aec.limits.toml", "signoff/aec_power.toml"]
design  = "design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

[vars]
aec_build = "build/aec"

[files]
synth = "$aec_build/synth/aec.v"
def   = "$aec_build/final/aec.def"
gds   = "$aec_build/final/aec.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
