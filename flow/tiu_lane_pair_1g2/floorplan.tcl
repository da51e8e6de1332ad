set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# MACROS BY MASTER
set banks {}
set ibufs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_128x64 { lappend ibufs $inst }
  }
}
if {[llength $banks] != 4 || [llength $ibufs] != 2} {
  error "expected 4 register banks and 2 instruction buffers, found [llength $banks] and [llength $ibufs]"
}

# Lane index from the instance path, bank order within a lane by name.
proc lane_of {inst} {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}
proc by_lane {a b} {
  set order [expr {[lane_of $a] - [lane_of $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [$a getName] [$b getName]]
}
set banks [lsort -command by_lane $banks]
set ibufs [lsort -command by_lane $ibufs]

set bank_master [[lindex $banks 0] getMaster]
set ibuf_master [[lindex $ibufs 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set ibuf_width [expr {[$ibuf_master getWidth] / double($dbu)}]
set ibuf_height [expr {[$ibuf_master getHeight] / double($dbu)}]

# OUTLINE
# Cell area counts each flop at the size of its scan twin, which replaces it below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Of the two heights on the step around the aim, take the one whose
# utilization lies nearer the aim; the larger on a tie.
set used_area [expr {$cell_area + $macro_area}]
set aim_height [expr {sqrt($used_area / $core_utilization / $core_aspect_ratio)}]
set height ""
foreach candidate [list [snap_up $aim_height $outline_step] [expr {floor($aim_height / $outline_step) * $outline_step}]] {
  set miss [expr {abs($used_area / ($candidate * $candidate * $core_aspect_ratio) - $core_utilization)}]
  if {$height eq "" || $miss < $best_miss - 1e-3} {
    set height $candidate
    set best_miss $miss
  }
}

# The banks and the instruction buffers below them set a least outline.
set least_width [expr {4 * $bank_width + 2 * $bank_channel_width + 4 * [lindex $macro_halo 0] + 8.0}]
set least_height [expr {$bank_height + $bank_ibuf_gap + $ibuf_height + 20.0}]
set height [expr {max($height, [snap_up $least_height $outline_step],
                      [snap_up [expr {$least_width / $core_aspect_ratio}] $outline_step])}]
set width [snap [expr {$height * $core_aspect_ratio}] 0.432]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set utilization [expr {100.0 * $used_area / ($width * $height)}]
puts [format "Partition outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $width $height $cell_area $macro_area $utilization]

# REGISTER BANKS
# Each lane's banks face each other across the pin channel, mirrored bank on
# the west, flush with the north edge, centred in the lane's half.
set bank_y [expr {$height - $bank_height}]
set pair_width [expr {2 * $bank_width + $bank_channel_width}]
set channels {}
for {set lane 0} {$lane < 2} {incr lane} {
  set west_x [snap [expr {$lane * $width / 2 + ($width / 2 - $pair_width) / 2}] 0.048]
  set east_x [snap [expr {$west_x + $bank_width + $bank_channel_width}] 0.048]
  place_macro -macro_name [[lindex $banks [expr {2 * $lane}]] getName] -location "$west_x $bank_y" -orientation MY -exact
  place_macro -macro_name [[lindex $banks [expr {2 * $lane + 1}]] getName] -location "$east_x $bank_y" -orientation R0 -exact
  lappend channels [list [expr {$west_x + $bank_width}] $east_x]
}

# INSTRUCTION BUFFERS
# On the side edges below the banks, pins facing inward.
set ibuf_y [snap [expr {$bank_y - $bank_ibuf_gap - $ibuf_height}] 0.048]
place_macro -macro_name [[lindex $ibufs 0] getName] -location "0 $ibuf_y" -orientation MY -exact
place_macro -macro_name [[lindex $ibufs 1] getName] -location "[expr {$width - $ibuf_width}] $ibuf_y" -orientation R0 -exact

foreach inst [concat $banks $ibufs] {
  $inst setPlacementStatus FIRM
}

# CHANNELS AND MOUTHS
# The pin channel takes only the few cells that must sit at the SRAM pins, and
# each mouth stays below the partition's density for the change order.
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  create_blockage -region "$channel_x0 $bank_y $channel_x1 $height" -max_density $channel_max_density
  set mouth_x0 [expr {$channel_x0 - $mouth_margin}]
  set mouth_x1 [expr {$channel_x1 + $mouth_margin}]
  create_blockage -region "$mouth_x0 [expr {$bank_y - $mouth_depth}] $mouth_x1 $bank_y" -max_density $mouth_max_density
}

# RESERVED M6 BANDS
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set band_period [expr {$reserved_m6_period * $m6_pitch}]
set band_height [expr {$reserved_m6_tracks * $m6_pitch - $m6_pitch / 2}]
for {set band_y 0.0} {$band_y < $height} {set band_y [expr {$band_y + $band_period}]} {
  create_obstruction -layer M6 -region "0 $band_y $width [expr {min($band_y + $band_height, $height)}]"
}

# PINS
# South edge on M5, in data-flow order from west to east: load return, the
# broadcast, scalar result and tracker group around the clock in the middle,
# then the request channel and scan.
set pin_groups {
  mr_tag mr_data mr_valid rst_n cfg_pair cfg_group
  bc_valid bc_lane_en bc_instr trk_start
  clk
  trk_hold ur_valid ur_group ur_reg ur_data
  mq_credit mq_valid mq_data scan_en scan_in scan_out
}
set pins {}
foreach group $pin_groups {
  set group_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend group_pins [list 0 $name]
    } elseif {[string match "$group\\\[*" $name]} {
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend group_pins [list $bit $name]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $group_pins] {
    lappend pins [lindex $entry 1]
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $pins] != $signal_count} {
  error "pin order names [llength $pins] of $signal_count signal ports"
}

# M5 tracks between the power straps, spread evenly over the edge.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set track_count [expr {int(($width - 0.012) / $m5_pitch)}]
set strap_start [expr {$m5_strap_offset - $m5_strap_width / 2 - 2 * $m5_pitch}]
set strap_span [expr {2 * $m5_strap_width + $m5_strap_spacing + 4 * $m5_pitch}]
set free_tracks {}
for {set track 8} {$track < $track_count - 8} {incr track} {
  set x [expr {0.012 + $track * $m5_pitch}]
  if {fmod($x - $strap_start + $m5_strap_pitch, $m5_strap_pitch) > $strap_span} {
    lappend free_tracks $x
  }
}
set step [expr {double([llength $free_tracks]) / [llength $pins]}]
for {set index 0} {$index < [llength $pins]} {incr index} {
  set x [lindex $free_tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name [lindex $pins $index] -layer $pin_layer -location "$x 0" -force_to_die_boundary
}
