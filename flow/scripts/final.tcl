set load_stage eco
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE, LAYOUT AND NETLIST
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

# PARASITICS
# A level with signoff_parasitics set is extracted by sign-off's extractor,
# from the final DEF and with the same rules and via resistances. The layout
# tool's own extraction also couples the wires to the cells' M1 and M2 pins
# and obstructions, which sign-off's leaves out, and on the grade's partition
# it gave 9.8% more wire capacitance and 5 to 14 ps less setup slack.
if {[info exists signoff_parasitics] && $signoff_parasitics} {
  set spef $::env(RESULTS_DIR)/final.spef
  set ::env(PARASITICS_DEF) $::env(RESULTS_DIR)/final.def
  set ::env(PARASITICS_SPEF) $spef
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $extractor -exit -no_init -no_splash $::env(FLOW_DIR)/scripts/signoff_parasitics.tcl \
    >& $::env(RESULTS_DIR)/logs/final_parasitics.log

  # FINAL TIMING
  # The constraints are read again on the wires, so that the port budgets
  # count from the routed mean arrival. The timer's own settings for this
  # report, which times each gate input alone as sign-off does, stand with
  # the other settings of the layout tool.
  if {[info exists ::env(FINAL_TIMING_TOOL_SETTINGS)] && $::env(FINAL_TIMING_TOOL_SETTINGS) ne ""} {
    source $::env(FINAL_TIMING_TOOL_SETTINGS)
  }
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
  set timing [open $::env(REPORTS_DIR)/final_timing.txt w]
  foreach side {max min} name {setup hold} {
    puts $timing [format "%s %-5s wns %8.1f ps  tns %10.1f ps  violating endpoints %d" $::env(CORNER) $name \
                    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  }
  foreach side {max min} name {setup hold} {
    puts $timing ""
    puts $timing "$::env(CORNER) $name, worst paths"
    puts $timing [format "%9s  %-64s %s" slack startpoint endpoint]
    foreach path [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack] {
      puts $timing [format "%9.1f  %-64s %s" [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $timing
} else {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/final.spef
}
source $::env(FLOW_DIR)/scripts/final_checks.tcl
