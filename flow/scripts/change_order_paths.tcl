set load_stage $::env(PATH_STAGE)
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$load_stage.spef

# ARBITER INTO THE BANK SRAMS
# The worst setup and hold path into each group of the bank macros' address
# and enable pins, over all four banks.
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $banks] != 4} {
  error "expected 4 bank SRAMs, found [llength $banks]"
}

set out [open $::env(PATH_REPORT) w]
foreach group {addr_in ce_in we_in} {
  set pins {}
  foreach bank $banks {
    lappend pins {*}[get_pins -of_objects $bank -filter "name =~ ${group}*"]
  }
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path into the banks' $group pins"
    }
    set path [lindex $paths 0]
    puts $out [format "%-6s %-6s %-3s %-6s %-8s %8.1f  %s -> %s" $::env(REVISION) $::env(MODE) $::env(CORNER) $check $group \
                 [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
  }
}
close $out
