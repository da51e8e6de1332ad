set load_stage place
set load_corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is an average of all layers, over twice
# the resistance of the M5 that carries the trunks.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins come off for the build and are hung
# on the register tree after it.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# TREES
# A level with a structure of its own names its script in the settings.
if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
  clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells
}

# Each SRAM is hung on the register tree beside the nearest leaf buffer whose
# clock no gate stops. Its clock pin loads as much as forty flops, so it gets
# a buffer of its own, fed from the leaf buffer's input, which puts it at the
# flops' latency without slowing their edges.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_flops 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$clocks_flops && [ungated $input]} {
    lassign [$inst getLocation] x y
    lappend leaf_buffers [list $x $y $input]
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  lassign $nearest x y net
  $pin connect $net
  set name [string map {/ _ . _ [ _ ] _ \\ {}} [[$pin getInst] getName]]
  insert_buffer -buffer_cell [lindex $clock_tree_cells 0] -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  puts "SRAM clock: [[$pin getInst] getName] from [$net getName]"
}
repair_clock_nets

# SCAN ORDER BY CLOCK LEAF
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source $::env(FLOW_DIR)/scripts/scan.tcl
  reorder_scan_chains $scan_chains $scan_sync_first_stage $::env(REPORTS_DIR)/scan_chains.txt
}

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival, taken
# with the tree's wires estimated, so the wires come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_timing $::env(REPORTS_DIR)/cts_timing.txt $load_corners 20
report_clock_figures $::env(REPORTS_DIR)/clock.txt $load_corners
report_cell_figures $::env(REPORTS_DIR)/cts_cells.txt

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
