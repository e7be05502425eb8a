# ============================================================================
# clock_extract.tcl : routed wires for the clock report, per corner
# ============================================================================

# OpenROAD extracts the layout written as DEF (flow/extract_def.tcl), as
# the layout tool's own extraction reads SRAM clock leads short of
# sign-off's. The rules are nominal; each corner gets a copy scaled as
# sign-off scales its capacitance, named by the extraction corner.
set scripts [file dirname [file normalize [info script]]]
set root    [file dirname $scripts]
set out     $::env(AEC_SPEF_OUT)

if {![info exists ::env(AEC_ODB)]} {
  puts "clock_extract: set AEC_ODB"
  exit 1
}

read_db $::env(AEC_ODB)
write_def $out/layout.def
set ::env(AEC_EXTRACT_DEF)  $out/layout.def
set ::env(AEC_EXTRACT_SPEF) $out/nominal.spef
exec openroad -no_splash -threads [ord::thread_count] -exit $root/flow/extract_def.tcl >& $out/extract.log

foreach {corner factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88} {
  exec python3 $root/flow/scale_spef.py $out/nominal.spef $factor $out/$corner.spef
}
file delete $out/nominal.spef $out/layout.def
