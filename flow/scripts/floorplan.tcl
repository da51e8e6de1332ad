source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
read_sdc $::env(SDC_FILE)

# OUTLINE, MACROS, PINS AND BLOCKAGES
source $::env(LEVEL_DIR)/floorplan.tcl

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# SCAN FLOPS
swap_scan_flops

# POWER
source $::env(LEVEL_DIR)/pdn.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
