# Latency of a register's rising clock edge at one corner, midway between the
# early and late arrival, which is how the port budgets count it.
proc clock_pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc latency_summary {pins corner} {
  set values {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin $corner]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# REGISTERS
# Flops only: clock gates, SRAMs and partitions are left out.
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the flops whose data pins the given pins reach, or that
# reach them.
proc neighbour_registers {from_pins to_pins} {
  set cells {}
  if {[llength $from_pins] > 0} {
    lappend cells {*}[get_fanout -from $from_pins -endpoints_only -only_cells]
  }
  if {[llength $to_pins] > 0} {
    lappend cells {*}[get_fanin -to $to_pins -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || ![get_property $cell is_sequential]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc only_in {pins members} {
  set kept {}
  foreach pin $pins {
    if {[dict exists $members $pin]} {
      lappend kept $pin
    }
  }
  return $kept
}

# Clock tree path of a hardened block's clock pin, from its Liberty view, at
# the slew that the pin sees. The table's index is the clock pin's transition.
proc view_insertion {lib_file side slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  if {![regexp "lu_table_template\\($template\\) .\[^\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    error "no template $template in $lib_file"
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set point 0} {$point < $last - 1 && [lindex $index [expr {$point + 1}]] < $slew} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc clock_pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    return 0.0
  }
  return $slew
}

proc format_summary {label summary {reference ""}} {
  lassign $summary count mean low high
  set line [format "  %-34s %6d  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f ps" $label $count $mean $low $high \
              [expr {$high - $low}]]
  if {$reference ne ""} {
    append line [format "  (mean %+.1f ps from the registers)" [expr {$mean - $reference}]]
  }
  return $line
}

# REPORT
# For every clock and corner: the latency at the level's own flops, at the
# flops on port paths, at the SRAM clock pins and, on the top, at the flops
# next to partition pins against the partitions' own latency.
proc report_clock_figures {file corners} {
  set out [open $file w]
  set block [ord::get_db_block]
  set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni [concat $clock_sources scan_en]} {
      lappend data_inputs $port
    }
  }
  set port_registers [neighbour_registers $data_inputs [all_outputs]]

  set sram_pins {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match fakeram* [$master getName]]} {
      lappend sram_pins [get_pins [$inst getName]/clk]
    } else {
      lappend partitions $inst
    }
  }

  # Flops that meet each partition's data pins, the shared broadcast and
  # return registers among them.
  set boundary_registers [dict create]
  foreach inst $partitions {
    set partition_inputs {}
    set partition_outputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock] || [string match *scan* [get_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend partition_outputs $pin
      }
    }
    dict set boundary_registers [$inst getName] [neighbour_registers $partition_outputs $partition_inputs]
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [clock_registers $name]
    if {[llength $registers] == 0} {
      continue
    }
    set members [dict create]
    foreach pin $registers {
      dict set members $pin 1
    }
    foreach corner $corners {
      puts $out "clock $name, corner $corner"
      set summary [latency_summary $registers $corner]
      set mean [lindex $summary 1]
      puts $out [format_summary "registers" $summary]
      set own_ports [only_in $port_registers $members]
      if {[llength $own_ports] > 0} {
        puts $out [format_summary "registers on port paths" [latency_summary $own_ports $corner] $mean]
      }
      if {$name eq "clk" && [llength $sram_pins] > 0} {
        puts $out [format_summary "SRAM clock pins" [latency_summary $sram_pins $corner] $mean]
      }
      if {$name eq "clk" && [llength $partitions] > 0} {
        set view $::env(BLOCK_LIBS_$corner)
        puts $out "  partitions: clock pin, insertion from the view (midway between its min and max), their sum,"
        puts $out "  and the mean of the top's flops next to the partition's pins"
        foreach inst $partitions {
          set pin [get_pins [$inst getName]/clk]
          set arrival [clock_pin_latency $pin $corner]
          set slew [clock_pin_slew $pin $corner]
          set insertion [expr {([view_insertion $view min $slew] + [view_insertion $view max $slew]) / 2.0}]
          set inner [expr {$arrival + $insertion}]
          lassign [latency_summary [only_in [dict get $boundary_registers [$inst getName]] $members] $corner] \
            count boundary low high
          puts $out [format "  %-8s pin %6.1f + %6.1f = %6.1f ps, %5d flops next to it %6.1f ps (%+.1f), min %6.1f max %6.1f" \
                       [$inst getName] $arrival $insertion $inner $count $boundary [expr {$boundary - $inner}] $low $high]
        }
      }
      puts $out ""
    }
  }

  # Hold buffers go by the name that hold repair gives them.
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  set register_count 0
  foreach clock [all_clocks] {
    incr register_count [llength [clock_registers [get_name $clock]]]
  }
  puts $out [format "hold buffers %d, registers %d, %.2f hold buffers a register" $hold_buffers $register_count \
               [expr {$register_count ? double($hold_buffers) / $register_count : 0.0}]]
  puts $out ""

  foreach corner $corners {
    puts $out "skew, corner $corner"
    with_output_to_variable setup_skew {report_clock_skew -setup -scenes $corner -digits 1}
    with_output_to_variable hold_skew {report_clock_skew -hold -scenes $corner -digits 1}
    puts $out $setup_skew
    puts $out $hold_skew
  }
  close $out
}
