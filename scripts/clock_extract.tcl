# ============================================================================
# clock_extract.tcl : routed wires for the clock report, per corner
# ============================================================================

# The extraction rules are nominal; each corner gets a copy scaled as
# sign-off scales its capacitance, named by the extraction corner
set scripts [file dirname [file normalize [info script]]]
set root    [file dirname $scripts]
set out     $::env(AEC_SPEF_OUT)

if {![info exists ::env(AEC_ODB)]} {
  puts "clock_extract: set AEC_ODB; a DEF alone has no technology to extract with"
  exit 1
}
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {[info exists ::env(RCX_RULES)]} {
  set rules $::env(RCX_RULES)
}

read_db $::env(AEC_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/nominal.spef

foreach {corner factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88} {
  exec python3 $root/flow/scale_spef.py $out/nominal.spef $factor $out/$corner.spef
}
file delete $out/nominal.spef
