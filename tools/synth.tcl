set level $::env(DESIGN_NAME)
set out_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
file mkdir $out_dir $report_dir

# LIBRARIES
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)
set_thread_count $::env(THREADS)

# REGISTERS AND PORTS
# Registers keep the names and polarity of the RTL so that scan stitching,
# the equivalence check and the sign-off register match can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $::env(TIELO_CELL_AND_PORT) -high $::env(TIEHI_CELL_AND_PORT) -per_port
set_layout_estimate -no_port_buffers

# RTL
set rtl_files {}
set rtl_includes {}
set list_dir [file dirname $::env(RTL_LIST)]
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend rtl_includes {*}[split [string trimright $dir +] +]
    continue
  }
  if {![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend rtl_files $line
}
close $list_file

set read_options [list -top $level]
foreach dir $rtl_includes {
  lappend read_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
link_design

# Instantiated clock gates stay, also where the enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" -quiet]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $report_dir/synth_paths.txt
write_netlist $out_dir/synth.v
