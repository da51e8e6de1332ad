set load_stage final
source $::env(FLOW_DIR)/scripts/load.tcl
set spef $::env(HANDOFF_SPEF)

# The budgets count from the mean arrival of the built tree, so the mode's
# constraints are read on the extracted layout and written back with every
# budget as a number and the helper's reference pin in place.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
