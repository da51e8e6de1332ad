set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

# One buffer of the trunk, placed at a point and driving a new net of its own.
proc trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_nets $output
  return $output
}

# Repeaters on a straight run, no span longer than the limit, so that runs of
# equal length get equal stage counts.
proc trunk_run {name from_x to_x y input_net} {
  set span [expr {round($::clock_trunk_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set distance [expr {abs($to_x - $from_x)}]
  set repeaters [expr {max(0, int(ceil(double($distance) / $span)) - 1)}]
  set net $input_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($repeaters + 1)}]
    set net [trunk_buffer ${name}_$index $::clock_trunk_cell $x $y $net]
  }
  return $net
}

# PARTITION CLOCK PINS
# Before the tree the port net reaches every partition clock pin directly.
# The pins come off for the stock build of the front end's tree, which would
# otherwise add levels to every register to put them one insertion delay
# after the partitions, and hang on a trunk of their own afterwards.
set partition_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] == 0} {
  error "clock tree: no partition clock pin on [$port_net getName]"
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# FRONT END
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells
set front_end_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend front_end_roots $iterm
  }
}

# Partitions above each other share a column of the trunk.
set columns [dict create]
set pin_y_sum 0
foreach iterm $partition_pins {
  lassign [pin_xy $iterm] x y
  dict lappend columns [expr {round(double($x) / $dbu)}] $iterm
  incr pin_y_sum $y
}
set column_xs [lsort -integer [dict keys $columns]]
set column_count [llength $column_xs]
if {$column_count & ($column_count - 1)} {
  error "clock tree: $column_count partition columns, which no balanced trunk splits evenly"
}
set spine_y [expr {$pin_y_sum / [llength $partition_pins]}]
set port_x [[[$block findBTerm clk] getBBox] xMin]
puts [format "Clock tree: %d partition pins in %d columns at x = %s um, trunk at y = %.2f um" \
        [llength $partition_pins] $column_count $column_xs [um $spine_y]]

# PARTITION TRUNK
# From the port along the spine to the centre of the columns, then split in
# halves until every column has a node of its own. Each node buffer sits at
# the mean x of the columns below it, and a column buffer drives the
# partition pins above and below it.
set clock_trunk_nets {}
set column_nodes [dict create]

proc column_x {column} {
  return [expr {$column * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mean_x {columns} {
  set sum 0
  foreach column $columns {
    incr sum [column_x $column]
  }
  return [expr {$sum / [llength $columns]}]
}

proc trunk_branch {name columns from_x input_net} {
  set x [mean_x $columns]
  set net [trunk_run ${name}_run $from_x $x $::spine_y $input_net]
  if {[llength $columns] == 1} {
    dict set ::column_nodes [lindex $columns 0] [list $x $net]
    return
  }
  set net [trunk_buffer $name $::clock_trunk_cell $x $::spine_y $net]
  set half [expr {[llength $columns] / 2}]
  trunk_branch ${name}_w [lrange $columns 0 [expr {$half - 1}]] $x $net
  trunk_branch ${name}_e [lrange $columns $half end] $x $net
}

set root_x [expr {$port_x + round($clock_root_offset * $dbu)}]
set root_net [trunk_buffer clkbuf_trunk_root $clock_root_cell $root_x $spine_y $port_net]
trunk_branch clkbuf_trunk_c $column_xs $root_x $root_net

set column_nets {}
set column_index 0
foreach column $column_xs {
  lassign [dict get $column_nodes $column] x input_net
  set column_net [trunk_buffer clkbuf_trunk_column$column_index $clock_trunk_cell $x $spine_y $input_net]
  foreach iterm [dict get $columns $column] {
    $iterm connect $column_net
  }
  lappend column_nets $column_net
  incr column_index
}
global_connect
detailed_placement

# ROUTING RULES
# The trunk and the front end's inner nets keep to the upper layers at double
# width and spacing, and are routed first and held near their length. Detours
# on the thin layers, and coupling in the crowded spine, were what moved the
# routed latencies away from the estimates. The rules go on before the trim,
# which measures the estimates that they change.
# The rule doubles the spacing only. A doubled width on M4 to M7 has no legal
# width on M6 and no via that the clock nets can use, so the router wrote
# those wires at the least width and spacing, beside the spine's buses, and
# the coupling moved the routed latencies by column (28.3 ps of spread at SS).
# Each layer is named, since a rule given as one factor covers M1 alone.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc hold_route {net layers} {
  set length [expr {$::clock_route_stretch * [net_span $net] + $::clock_route_slack}]
  set_net_routing -layers $layers -max_length $length [get_nets [$net getName]]
}

proc rule_trunk {nets} {
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    hold_route $net $::clock_trunk_layers
  }
}

rule_trunk $clock_trunk_nets
set ruled [llength $clock_trunk_nets]
set inner 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match clkbuf_trunk* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set register_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set register_load 1
      break
    }
  }
  if {!$register_load} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    hold_route $net $clock_branch_layers
    incr inner
  }
}
puts "Clock tree: [llength $clock_trunk_nets] trunk nets on $clock_trunk_layers, $inner inner subtree nets on $clock_branch_layers"

# LATENCY TRIM
# The top's flops must see the partitions' clock pins plus the insertion delay
# in the partitions' view. Both are measured on placement estimates, and
# whichever side is early gets delay buffers: every column alike, or the
# front end's root. The routed front end comes out faster than its estimate,
# and the routed trunk slower, so the front end is aimed clock_trim_offset
# after the partitions.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc mean_latency {pins} {
  set values {}
  foreach pin $pins {
    set value [clock_pin_latency $pin SS]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc partition_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set slew [clock_pin_slew $pin SS]
    set view $::env(BLOCK_LIBS_SS)
    set insertion [expr {([view_insertion $view min $slew] + [view_insertion $view max $slew]) / 2.0}]
    set sum [expr {$sum + [clock_pin_latency $pin SS] + $insertion}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A trim buffer goes in front of the given loads, at the place of the first.
proc delay_loads {iterms name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_xy [lindex $iterms 0]] x y
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name [string map {clkbuf clknet} $name]
  set net [[lindex $iterms 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no trim buffer before [[[lindex $iterms 0] getInst] getName]"
}

set registers [clock_registers clk]
set step [expr {max(1, [llength $registers] / $clock_trim_samples)}]
set sample {}
for {set index 0} {$index < [llength $registers]} {incr index $step} {
  lappend sample [lindex $registers $index]
}
set partition_clock_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

estimate_parasitics -placement
set partitions [partition_latency $partition_clock_pins]
set front_end [mean_latency $sample]
set column_stages 0
set front_end_stages 0
while {$column_stages + $front_end_stages < $clock_trim_limit} {
  if {$partitions + $clock_trim_offset < $front_end - $clock_trim_tolerance} {
    foreach net $column_nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set input [delay_loads $loads [string map {clknet clkbuf} [$net getName]]_delay$column_stages]
      lappend clock_trunk_nets [[[$input getInst] findITerm Y] getNet]
    }
    incr column_stages
  } elseif {$partitions + $clock_trim_offset > $front_end + $clock_trim_tolerance} {
    set input [delay_loads $front_end_roots clkbuf_front_end_delay$front_end_stages]
    lappend clock_trunk_nets [[[$input getInst] findITerm Y] getNet]
    set front_end_roots [list $input]
    incr front_end_stages
  } else {
    break
  }
  estimate_parasitics -placement
  set partitions [partition_latency $partition_clock_pins]
  set front_end [mean_latency $sample]
}
puts [format "Clock tree: %d delay stages on every column, %d at the front end's root,\
  partition pins plus insertion %.1f ps, front-end registers %.1f ps" \
        $column_stages $front_end_stages $partitions $front_end]
detailed_placement
rule_trunk [lrange $clock_trunk_nets $ruled end]
