read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# LIBRARIES
# One corner a session, named by CORNER.
switch $::env(CORNER) {
  SS { set corner_libs [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_LIBS_SS)] }
  TT { set corner_libs [concat $::env(TYPICAL_LIB_FILES) $::env(BLOCK_LIBS_TT)] }
  FF { set corner_libs [concat $::env(FAST_LIB_FILES) $::env(BLOCK_LIBS_FF)] }
  default { error "unknown corner $::env(CORNER)" }
}
foreach lib $corner_libs {
  read_liberty $lib
}

if {[info exists load_stage]} {
  read_db $::env(RESULTS_DIR)/$load_stage.odb
} else {
  read_verilog $::env(RESULTS_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/config.tcl
