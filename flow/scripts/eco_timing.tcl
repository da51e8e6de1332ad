# TIMING BEFORE AND AFTER AN ECO
# One mode and one corner a session: the database of the given stage with its
# extracted parasitics, the worst setup and hold paths, and the clock figures
# (latency and spread of the registers, of those on port paths, and of the
# partitions' clock pins).
set load_stage $::env(PATH_STAGE)
set load_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$load_stage.spef

report_corner_timing $::env(PATH_REPORT) $load_corners 10
report_clock_figures $::env(CLOCK_REPORT) $load_corners
