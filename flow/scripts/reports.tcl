proc report_placed_timing {file path_count} {
  set out [open $file w]
  puts $out [format "setup wns %.1f ps" [sta::worst_slack -max]]
  puts $out [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
  puts $out [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
  puts $out [format "hold wns %.1f ps (ideal clocks)" [sta::worst_slack -min]]
  puts $out ""
  puts $out [format "%9s  %-64s %s" slack startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
    puts $out [format "%9.1f  %-64s %s" [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# Cell area over the area of a rectangle, macros and blockages left in.
proc cell_density {rect} {
  set block [ord::get_db_block]
  lassign $rect x0 y0 x1 y1
  set area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set overlap_y [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set area [expr {$area + double($overlap_x) * $overlap_y}]
    }
  }
  return [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
}

proc report_placement_figures {file density_regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      # Macros count only inside the core; the top's partitions lie outside it.
      set box [$inst getBBox]
      if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
          [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
        set macro_area [expr {$macro_area + $area}]
      }
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }

  set out [open $file w]
  puts $out [format "core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $out [format "cells %d without taps, of them scan flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
  puts $out [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
  puts $out [format "utilization %.1f%% (cells and macros over the core, taps left out)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach region $density_regions {
    lassign $region name rect limit
    set box [lmap value $rect {expr {$value / double($dbu)}}]
    puts $out [format "density %-10s %.1f%% (placement limit %s%%) over {%s}" $name [cell_density $rect] $limit $box]
  }
  close $out
}

# TIMING BY CORNER
proc corner_figures {corner side} {
  set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  return [list $slack $total [llength $ends]]
}

proc report_corner_timing {file corners path_count} {
  set out [open $file w]
  foreach corner $corners {
    foreach side {max min} name {setup hold} {
      lassign [corner_figures $corner $side] slack total count
      puts $out [format "%s %-5s wns %8.1f ps  tns %10.1f ps  violating endpoints %d" $corner $name $slack $total $count]
    }
  }
  foreach corner $corners {
    foreach side {max min} name {setup hold} {
      puts $out ""
      puts $out "$corner $name, worst paths"
      puts $out [format "%9s  %-64s %s" slack startpoint endpoint]
      foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count $path_count -sort_by_slack] {
        puts $out [format "%9.1f  %-64s %s" [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
}

# CELLS
# Hold buffers are counted by the name that hold repair gives them.
proc report_cell_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 area 0.0 clock 0 hold 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
  }
  set out [open $file w]
  puts $out [format "cells %d without taps and fill, area %.1f um2" [dict get $counts cells] [dict get $counts area]]
  puts $out [format "clock tree buffers %d" [dict get $counts clock]]
  puts $out [format "hold buffers %d" [dict get $counts hold]]
  puts $out [format "fill and decap cells %d" [dict get $counts fill]]
  close $out
}
