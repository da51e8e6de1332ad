set load_stage base
set load_corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Settings and steps of the layout tool's own, which stay with the rest of
# what names it.
if {![info exists ::env(CHANGE_ORDER_TOOL_SETTINGS)] || $::env(CHANGE_ORDER_TOOL_SETTINGS) eq ""} {
  error "CHANGE_ORDER_TOOL_SETTINGS names no netlist patch step"
}
source $::env(CHANGE_ORDER_TOOL_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

# FROZEN CELLS
# The clock tree, its gates and the SRAMs are kept from every repair.
set frozen_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] ||
      [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    lappend frozen_cells [$inst getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
puts "ECO: [llength $frozen_cells] clock tree cells, clock gates and SRAMs kept as they are"

# STATE OF THE LAYOUT
proc cell_state {block fill_masters} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_masters} {
      dict set state [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Cells that are new, resized or moved since the given state.
proc changed_cells {block fill_masters before} {
  set changed {}
  dict for {name now} [cell_state $block $fill_masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Every unchanged cell is locked while the changed ones are legalized, so that
# only new and resized cells move.
proc place_changed_cells {block fill_masters before} {
  set changed [changed_cells $block $fill_masters $before]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [changed_cells $block $fill_masters $before]
}

# The nets whose pins changed, or whose cells changed, lose their wires and are
# routed again from their guides.
proc unwire_changed_nets {block before cells} {
  set nets {}
  dict for {name pins} [net_state $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set unwired 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  return [list [dict size $nets] $unwired]
}

proc route_changed_nets {drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::route_top_layer -or_seed 1
}

proc read_extracted_parasitics {name} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

set base_cells [cell_state $block $fill_masters]
set base_nets [net_state $block]
set log [open $::env(REPORTS_DIR)/change_order_steps.txt w]

# FILL
# The fillers are kept by name and place, and each one goes back after the
# ECO unless a changed cell now stands on it.
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts $log "fillers taken out: [llength $fillers]"

# PATCH
# The changed cones come from the changed netlist, which carries the base
# layout's scan flops and chains.
global_route -start_incremental
set patched_nets [patch_netlist $::env(RESULTS_DIR)/target.v]
puts $log "nets with other pins after the patch: $patched_nets"
set patched_cells [changed_cells $block $fill_masters $base_cells]
puts $log "cells new or resized by the patch: [llength $patched_cells]"

# The change order adds no register. A new flop or clock gate would need a
# clock leaf and a place in a scan chain, which this script does not give it,
# so one stops the run.
foreach name $patched_cells {
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $base_cells $name] && [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    error "the patch adds the register or clock gate $name ($master)"
  }
}

set placed_cells [place_changed_cells $block $fill_masters $base_cells]
lassign [unwire_changed_nets $block $base_nets $placed_cells] touched unwired
puts $log "patch: [llength $placed_cells] cells placed, $touched nets touched, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/change_order_congestion.rpt
route_changed_nets $::env(REPORTS_DIR)/change_order_patch_drc.rpt
read_extracted_parasitics change_order_patch
report_corner_timing $::env(REPORTS_DIR)/change_order_patch_timing.txt $load_corners 20

# REPAIR ON EXTRACTED WIRES
# Each side is repaired only where it misses its margin. The last steps of
# setup repair can change the clock tree, which is frozen, so they are left out.
# An ECO on a signed-off top can set its own setup and hold margins
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, in ps), so that the round mends only
# what the patch breaks. At the flow's margins it would resize and move base
# cells on paths that sign-off passed.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
puts $log "setup margin $setup_margin ps, hold margin $hold_margin ps"
set repair_cells [cell_state $block $fill_masters]
set repair_nets [net_state $block]
puts $log [format "before repair: setup wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$change_order_setup_options
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$change_order_hold_options
}
set repaired_cells [place_changed_cells $block $fill_masters $repair_cells]
lassign [unwire_changed_nets $block $repair_nets $repaired_cells] touched unwired
puts $log "repair: [llength $repaired_cells] cells placed, $touched nets touched, $unwired of them unwired"
global_route -end_incremental
puts $log [format "after repair: setup wns %.1f ps, hold wns %.1f ps (global routes)" [sta::worst_slack -max] [sta::worst_slack -min]]
if {$touched > 0} {
  route_changed_nets $::env(REPORTS_DIR)/change_order_drc.rpt
} else {
  file copy -force $::env(REPORTS_DIR)/change_order_patch_drc.rpt $::env(REPORTS_DIR)/change_order_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna.txt

# FILL AGAIN
set occupied {}
foreach name [changed_cells $block $fill_masters $base_cells] {
  set box [[$block findInst $name] getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $occupied {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x < $box_x1 && $x1 > $box_x0 && $y < $box_y1 && $y1 > $box_y0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
  incr restored
}
puts $log "fillers put back: $restored of [llength $fillers]"
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement
close $log

# DATABASE, LAYOUT AND NETLIST
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_masters $::env(RESULTS_DIR)/final.v

# PARASITICS AND REPORTS
# A level with signoff_parasitics set is extracted by sign-off's extractor, as
# in its own final stage, and its final report is timed as there.
if {[info exists signoff_parasitics] && $signoff_parasitics} {
  set ::env(PARASITICS_DEF) $::env(RESULTS_DIR)/final.def
  set ::env(PARASITICS_SPEF) $::env(RESULTS_DIR)/final.spef
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $extractor -exit -no_init -no_splash $::env(FLOW_DIR)/scripts/signoff_parasitics.tcl \
    >& $::env(RESULTS_DIR)/logs/final_parasitics.log
  if {[info exists ::env(FINAL_TIMING_TOOL_SETTINGS)] && $::env(FINAL_TIMING_TOOL_SETTINGS) ne ""} {
    source $::env(FINAL_TIMING_TOOL_SETTINGS)
  }
  read_spef $::env(RESULTS_DIR)/final.spef
} else {
  read_extracted_parasitics final
}
report_corner_timing $::env(REPORTS_DIR)/change_order_timing.txt $load_corners 20
report_clock_figures $::env(REPORTS_DIR)/clock_route.txt $load_corners
report_cell_figures $::env(REPORTS_DIR)/route_cells.txt

# CHANGED CELLS
# Against the base layout, fill left out.
set final_cells [cell_state $block $fill_masters]
set counts [dict create added {} removed {} resized {} moved {}]
dict for {name now} $final_cells {
  if {![dict exists $base_cells $name]} {
    dict lappend counts added $name
    continue
  }
  lassign [dict get $base_cells $name] base_master base_location base_orient
  lassign $now master location orient
  if {$master ne $base_master} {
    dict lappend counts resized $name
  }
  if {$location ne $base_location || $orient ne $base_orient} {
    dict lappend counts moved $name
  }
}
dict for {name was} $base_cells {
  if {![dict exists $final_cells $name]} {
    dict lappend counts removed $name
  }
}
set out [open $::env(REPORTS_DIR)/change_order_cells.txt w]
foreach kind {added removed resized moved} {
  puts $out [format "cells %-8s %d" $kind [llength [dict get $counts $kind]]]
}
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $counts $kind]] {
    set master [lindex [dict get [expr {$kind eq "removed" ? $base_cells : $final_cells}] $name] 0]
    puts $out [format "%-8s %-48s %s" $kind [string map {\\ {}} $name] $master]
  }
}
close $out

source $::env(FLOW_DIR)/scripts/final_checks.tcl
