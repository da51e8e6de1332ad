proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff timing: missing or empty view $path"
  }
  return $path
}

set design [setting HANDOFF_DESIGN]
set result [setting HANDOFF_RESULT]
set sdc [need_file [setting HANDOFF_SDC]]
set spef [need_file [setting HANDOFF_SPEF]]
file delete $result

# VIEWS
# Only what an integrator gets: the kit's cells and SRAMs, the level's own
# netlist, parasitics and constraints, and at the top the partition's LEF and
# Liberty.
foreach lef [setting HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
foreach library [setting HANDOFF_LIBERTY] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting HANDOFF_NETLIST]]
link_design $design

# The loads that the constraints set are timed right only once the
# parasitics are read after them.
read_sdc $sdc
read_spef $spef

# PARASITICS
# A driver without parasitics counts only when its net has a load.
proc loaded {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "handoff timing: the annotation report names $name, which is neither a pin nor a port"
  }
  # An unconnected pin gives NULL for its net.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  return [expr {[llength $others] > 1}]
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
    error "handoff timing: cannot read the annotation report line '$line'"
  }
}
if {![info exists unannotated] || ![info exists partial] || [llength $listed] != $unannotated} {
  error "handoff timing: cannot read the parasitic annotation report"
}
set bare 0
foreach name $listed {
  incr bare [loaded $name]
}

set seconds_per_unit [sta::time_ui_sta 1.0]
proc in_ns {value} {
  return [format %.6f [expr {$value * $::seconds_per_unit * 1e9}]]
}

# WORST PATHS
# Each side's worst path, its delay from startpoint to endpoint, and whether
# it ends at an output port, where its required time counts from a reference
# pin of the budgets.
proc worst_path {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "handoff timing: no $side path"
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set kind [expr {[$end is_top_level_port] ? "output" : "register"}]
  set points [get_property $worst points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list [get_property $worst slack] $kind [in_ns $delay] [get_full_name $start] [get_full_name $end]]
}
set setup [worst_path max]
set hold [worst_path min]
foreach {side path} [list max $setup min $hold] {
  if {abs([lindex $path 0] - [sta::worst_slack -$side]) * $seconds_per_unit > 1e-15} {
    error "handoff timing: the worst $side path found does not carry the worst slack"
  }
}
lset setup 0 [in_ns [lindex $setup 0]]
lset hold 0 [in_ns [lindex $hold 0]]

# REFERENCE PINS
# The port budgets count from the register that the constraints name for
# each clock, at its early, late and mean arrival at this corner.
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set references {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references [list $clock $pin] 1
}

set reference_lines {}
foreach key [dict keys $references] {
  lassign $key clock pin
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "handoff timing: no rising $clock arrival at reference pin $pin"
  }
  lappend reference_lines "reference $clock $pin [in_ns [expr {($early + $late) / 2.0}]] [in_ns $early] [in_ns $late]"
}

# RESULTS
# The result is written last, so that a session that fails leaves none.
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap input_pins}
report_checks -path_delay min -fields {slew cap input_pins}

set out [open $result w]
puts $out "setup [join $setup]"
puts $out "hold [join $hold]"
puts $out "annotation $bare [llength $listed] $partial"
foreach line $reference_lines {
  puts $out $line
}
puts $out "end"
close $out
