set load_stage final
source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set handoff_dir $::env(HANDOFF_DIR)

# PARASITICS
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# CONSTRAINTS
# The view is written without a driving cell on any input, since one on the
# clock port would count into every arc of the model. The parasitics are read
# again after the constraints, because set_load after read_spef leaves the
# loaded nets timed wrongly.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef

# LIBERTY
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
