set load_stage floorplan
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN ORDER
# A first placement gives the flop locations by which the chains are stitched.
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit $scan_sync_first_stage $::env(REPORTS_DIR)/scan_chains.txt

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# Partial blockages and placement regions only steer global placement. They
# go before repair and legalization: taps and end caps lie under the
# blockages, which check_placement refuses, and repair buffers would inherit
# a region from the register that they drive and be pulled back into it.
set density_regions {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend density_regions [list blockage[llength $density_regions] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Every port that switches gets a buffer of its own, so that no port meets
# logic directly, whatever the netlist has behind it.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_placed_timing $::env(REPORTS_DIR)/place_timing.txt 50
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/place_paths.txt
report_placement_figures $::env(REPORTS_DIR)/place_figures.txt $density_regions

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
