set load_stage cts
set load_corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Signal wires start at M2, as in the global route. On M1 the router's wires
# over cell pins broke the rule that a V0 is exactly as wide as its M1.
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::route_top_layer -or_seed 1
}

# The kit has one set of extraction rules, which serves both corners.
proc read_extracted_parasitics {} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/route.spef
  foreach corner $::load_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which is picked from the wires at hand when the constraints are read. Picked
# on the tree without wires, it sat 26 ps before the routed mean, and hold
# repair padded every input path for it, so the constraints are read again on
# each new set of wires. The layout tool replaces the port delays in place.
# OpenSTA refuses to, and with it this stage would need a session per reading.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# GLOBAL ROUTE
# Overflow stops the run here, before detailed routing.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

estimate_parasitics -global_routing
read_constraints
report_corner_timing $::env(REPORTS_DIR)/global_route_timing.txt $load_corners 20

# REPAIR ON GLOBAL ROUTES
# Hold is left to the repair on extracted wires. On global-route estimates the
# top read FF hold at -58 ps over 1,211 endpoints that the extraction then
# found met, and the 9,089 hold buffers added for them stayed in the layout.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS_DIR)/global_route_repaired_timing.txt $load_corners 20
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global_route.txt

# DETAILED ROUTE
route_in_detail $::env(REPORTS_DIR)/first_route_drc.rpt
read_extracted_parasitics
read_constraints
report_corner_timing $::env(REPORTS_DIR)/first_route_timing.txt $load_corners 20

# REPAIR ON EXTRACTED WIRES
# The nets that the repair changes are routed again from what is left of them.
# Setup keeps its margin here too, since without it the repair stops at zero
# slack on the flow's own extraction.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
route_in_detail $::env(REPORTS_DIR)/route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/antenna.txt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

# REPORTS
read_extracted_parasitics
read_constraints
report_corner_timing $::env(REPORTS_DIR)/route_timing.txt $load_corners 20
report_clock_figures $::env(REPORTS_DIR)/clock_route.txt $load_corners
report_cell_figures $::env(REPORTS_DIR)/route_cells.txt
