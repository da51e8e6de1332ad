read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# LIBRARIES
# One corner a session, named by CORNER, unless the stage lists several in
# load_corners before it sources this file.
proc corner_libraries {corner} {
  switch $corner {
    SS { return [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_LIBS_SS)] }
    TT { return [concat $::env(TYPICAL_LIB_FILES) $::env(BLOCK_LIBS_TT)] }
    FF { return [concat $::env(FAST_LIB_FILES) $::env(BLOCK_LIBS_FF)] }
  }
  error "unknown corner $corner"
}

if {[info exists load_corners]} {
  define_corners {*}$load_corners
  foreach corner $load_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries $::env(CORNER)] {
    read_liberty $lib
  }
}

if {[info exists load_stage]} {
  read_db $::env(RESULTS_DIR)/$load_stage.odb
} else {
  read_verilog $::env(RESULTS_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# A level's own scripts and settings: flow/<design> unless LEVEL_DIR names
# another folder, as for a speed grade of the same design.
if {![info exists ::env(LEVEL_DIR)] || $::env(LEVEL_DIR) eq ""} {
  set ::env(LEVEL_DIR) $::env(FLOW_DIR)/$::env(DESIGN_NAME)
}
source $::env(LEVEL_DIR)/config.tcl

# Settings of the layout tool's own, which stay with the rest of what names it.
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
  source $::env(LAYOUT_TOOL_SETTINGS)
}
