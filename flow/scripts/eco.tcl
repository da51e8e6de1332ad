set load_stage route
set load_corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# WIRES, THEN CONSTRAINTS
# The extracted wires are read before the constraints, as in sign-off, because
# the port budgets count from the register nearest the mean clock arrival when
# the constraints are read. Read without wires, that register sat 26 ps before
# the routed mean, and port setup read 30 ps better than sign-off's.
# Sign-off picks the register for each corner alone, but here one pick serves
# both corners. Where the latencies leave a gap at the mean, the fast corner's
# own pick can lie on the other side of it (13 ps of port hold on one layout).
foreach corner $load_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing $::env(REPORTS_DIR)/eco_start_timing.txt $load_corners 20

# ECO ROUNDS
# The routed database is repaired on its extracted wires until setup and hold
# are met at both corners, or the rounds run out. Hold buffers that the
# routing stage adds after its last setup repair can cost setup, so each
# round repairs setup first and then hold, and the changed nets are routed
# again from what is left of them.
set eco_rounds 3
set eco_log [open $::env(REPORTS_DIR)/eco_rounds.txt w]
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts $eco_log [format "round %d: setup wns %.1f ps, hold wns %.1f ps before" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  incr rounds_run
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $route_top_layer -or_seed 1
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach corner $load_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
}
puts $eco_log [format "after: setup wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $eco_log

# With no round run, the router's report of the routing stage stands.
if {$rounds_run == 0} {
  file copy -force $::env(REPORTS_DIR)/route_drc.rpt $::env(REPORTS_DIR)/eco_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna.txt

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
report_corner_timing $::env(REPORTS_DIR)/eco_timing.txt $load_corners 20
