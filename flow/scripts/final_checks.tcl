set block [ord::get_db_block]
set tech [ord::get_db_tech]
set checks [open $::env(REPORTS_DIR)/final_checks.txt w]

# MACROS
# A macro lies either wholly in the core (the partition's SRAMs) or wholly
# outside it (the top's partitions, which sit around the spine's core), but
# never across its edge. On grid means an origin on the manufacturing grid
# and every signal pin centred on a track of its layer.
proc on_track {block layer centre} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set pattern_of getGridPatternY
    set coordinate [lindex $centre 1]
  } else {
    set count [$grid getNumGridPatternsX]
    set pattern_of getGridPatternX
    set coordinate [lindex $centre 0]
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern_of $index] origin lines step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

proc macro_on_grid {block tech inst} {
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    return 0
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        set centre [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        if {![on_track $block $layer $centre]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin] &&
                [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]}]
}

proc overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
                min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    dict lappend faults [$inst getName] [string tolower [$inst getPlacementStatus]]
  }
  if {![inside $box $die]} {
    dict lappend faults [$inst getName] outside_die
  }
  if {![inside $box $core] && [overlap $box $core]} {
    dict lappend faults [$inst getName] across_core_edge
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      dict lappend faults [$inst getName] overlap
      break
    }
  }
  if {![macro_on_grid $block $tech $inst]} {
    dict lappend faults [$inst getName] off_grid
  }
}

puts $checks "macros [llength $macros]"
puts $checks "illegal macros [dict size $faults]"
foreach name [lrange [dict keys $faults] 0 19] {
  puts $checks "illegal macro $name [join [dict get $faults $name] ,]"
}

# SIGNAL WIRING
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $checks "signal nets $signal_nets"
puts $checks "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $checks "unrouted net $name"
}

# SUPPLY PINS
set supply_net(POWER) [$block findNet VDD]
set supply_net(GROUND) [$block findNet VSS]
set instances 0
set unsupplied {}
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] ne $supply_net($type))} {
      lappend unsupplied [$inst getName]
      break
    }
  }
}
puts $checks "instances $instances"
puts $checks "unconnected supply [llength $unsupplied]"
foreach name [lrange $unsupplied 0 19] {
  puts $checks "unconnected supply instance $name"
}

# CELL PLACEMENT
# Each fault in the report names its sources, so those are counted. A failed
# check whose report cannot be read still counts as one fault.
set placement_report $::env(REPORTS_DIR)/final_placement.json
file delete $placement_report
set placement_failed [catch {check_placement -report_file_name $placement_report}]
set placement_faults 0
if {[file exists $placement_report]} {
  set report [open $placement_report]
  set placement_faults [regexp -all {"sources"} [read $report]]
  close $report
}
puts $checks "placement faults [expr {max($placement_faults, $placement_failed)}]"

puts $checks "end"
close $checks
