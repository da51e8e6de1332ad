foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the kit's
# values from its RC script, as sign-off's extraction does. That script
# gives them in kilohms.
set rc_script [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_script

# EXTRACTION
# The kit has one set of rules, model 0, for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(PARASITICS_SPEF)
