set load_stage final
source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The view is written without a driving cell on any input, since one on the
# clock port would count into every arc of the model. The budgets count from
# the mean arrival of the built tree, so the parasitics are read before the
# constraints, and again after them, because set_load after read_spef leaves
# the loaded nets timed wrongly.
read_spef $spef
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

# LIBERTY
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB_OUT)
