proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path]} {
    error "flat timing: no $what at $path"
  }
  return $path
}

# INPUTS
set top [setting FLAT_TOP atacamite_tiu]
set partition [setting FLAT_PARTITION tiu_lane_pair]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]
set report [setting FLAT_REPORT build/checks/flat/${mode}_${corner}.txt]

set top_netlist [need_file [setting FLAT_TOP_NETLIST $signoff_dir/$top/layout/final.v] "top netlist"]
set partition_netlist [need_file [setting FLAT_PARTITION_NETLIST $signoff_dir/$partition/layout/final.v] \
                         "partition netlist"]
set top_spef [setting FLAT_TOP_SPEF $signoff_dir/$top/parasitics/$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF $signoff_dir/$partition/parasitics/$corner.spef]
set sdc [need_file [setting FLAT_SDC constraints/$top/$mode.sdc] "constraints for $mode"]
set partition_sdc [setting FLAT_PARTITION_SDC constraints/$partition/common.sdc]

switch $corner {
  SS { set libraries $::env(SLOW_LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { error "flat timing: corner $corner is neither SS nor FF" }
}

# VIEWS
read_lef [need_file $::env(TECH_LEF) "technology LEF"]
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef [need_file $lef "cell LEF"]
}
foreach library $libraries {
  read_liberty [need_file $library "Liberty view"]
}

# NETLISTS
# The partition is linked from its own netlist, so its LEF abstract is not read.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top

set netlist_file [open $top_netlist]
set copies [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" [read $netlist_file]]
close $netlist_file
set copies [lmap {match name} $copies {string trimleft $name "\\"}]
if {[llength $copies] == 0} {
  error "flat timing: $top_netlist holds no $partition"
}
puts "Flat timing: $top with [llength $copies] copies of $partition, $mode at $corner"

# PARASITICS
# A SPEF given as none leaves the run without wires. It still reports, so that
# linking and constraints can be tried before routing, but it never passes.
set unchecked {}
if {$top_spef eq "none"} {
  lappend unchecked "no parasitics for $top"
} else {
  need_file $top_spef "top parasitics"
}
if {$partition_spef eq "none"} {
  lappend unchecked "no parasitics for $partition"
} else {
  need_file $partition_spef "partition parasitics"
}

proc read_parasitics {top_spef partition_spef copies} {
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$partition_spef ne "none"} {
    foreach copy $copies {
      read_spef -path $copy $partition_spef
    }
  }
}
read_parasitics $top_spef $partition_spef $copies

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# find with the tree built and the wires read. The loads that they set are
# timed right only once the SPEF is read again.
set clock_tree_built 1

# The budgets count from the level's own registers, as at the top's sign-off
# and in its layout flow, where each partition is a macro whose registers are
# no sinks of the top's tree. Read flat, all_registers also returns the
# partitions' registers, which are clocked one partition insertion later, so
# that the reference would land inside a partition. While the constraints are
# read, it returns the top's own registers alone.
proc top_level_only {objects} {
  global copies
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    set inside 0
    foreach copy $copies {
      if {[string first "$copy/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}
rename all_registers flat_all_registers
proc all_registers {args} {
  return [top_level_only [flat_all_registers {*}$args]]
}
read_sdc $sdc
set references {}
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $reference -reference_pin]
  if {$at >= 0} {
    lappend references "[get_name $clock]: [get_full_name [lindex $reference $at+1]]"
  } else {
    lappend references "[get_name $clock]: none"
  }
}
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]
read_parasitics $top_spef $partition_spef $copies

# The SRAMs' own derate stands only in the partition's constraints, and is
# taken from there.
set sram_derates 0
if {[file isfile $partition_sdc]} {
  set sdc_file [open $partition_sdc]
  foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*fakeram} $line]} {
      eval $line
      incr sram_derates
    }
  }
  close $sdc_file
}
if {$sram_derates == 0} {
  lappend unchecked "no SRAM derate found in $partition_sdc"
}

# Every loaded net must carry parasitics, else its delay is the pin load alone.
# A driver with nothing on its net needs none: the extraction writes no net for
# an unread input port, an adder's unused carry or an unread SRAM output bit.
proc net_loads {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "flat timing: the annotation report names $name, which is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {[get_full_name $object] ne [get_full_name $driver]} {
      incr loads
    }
  }
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set listed {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers\.?$} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.?$} $line -> partial]} {
    set section partial
  } elseif {$line eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    lappend listed $line
  } elseif {$section ne "partial"} {
    error "flat timing: cannot read the annotation report line '$line'"
  }
}
if {![info exists unannotated] || ![info exists partial] || [llength $listed] != $unannotated} {
  error "flat timing: cannot read the parasitic annotation report"
}
set loaded {}
foreach name $listed {
  if {[net_loads $name] > 0} {
    lappend loaded $name
  }
}
set unloaded [expr {$unannotated - [llength $loaded]}]
if {[llength $loaded] + $partial > 0 && [lsearch -glob $unchecked "no parasitics*"] < 0} {
  lappend unchecked "[llength $loaded] loaded drivers without parasitics, $partial partly without\
    (first: [lrange $loaded 0 4])"
}

# RESULTS
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]

file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing of $top, [llength $copies] copies of $partition, mode $mode, corner $corner"
puts $out [format "setup wns %.1f ps, tns %.1f ps, %d endpoints" $setup_slack $setup_tns $setup_misses]
puts $out [format "hold wns %.1f ps, tns %.1f ps, %d endpoints" $hold_slack $hold_tns $hold_misses]
foreach note $unchecked {
  puts $out "unchecked: $note"
}
puts $out "$unloaded drivers without parasitics have no load and were left out"
foreach reference $references {
  puts $out "port reference $reference"
}
puts $out [join [lrange [split $annotation "\n"] 0 20] "\n"]
close $out

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> $report

set failed [expr {$setup_slack < 0 || $hold_slack < 0 || [llength $unchecked] > 0}]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps: %s" $mode $corner $setup_slack $hold_slack \
        [expr {$failed ? "FAIL" : "PASS"}]]
foreach note $unchecked {
  puts "FLAT unchecked: $note"
}
puts "FLAT $unloaded drivers without parasitics have no load"
foreach reference $references {
  puts "FLAT reference $reference"
}
exit $failed
