set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PARTITIONS BY MASTER
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tiu_lane_pair"} {
    if {![regexp {pair[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "no partition index in [$inst getName]"
    }
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 partitions, found [llength $partitions]"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]

# GRIDS
# In database units. A partition's origin lies on the site and M5 track grids
# in x and on the row grid in y, and the M6 tracks of both rows must fall on
# the top's own. The platform's M6 tracks start a quarter pitch above a
# partition's lower edge, and a mirrored partition turns them about its
# middle, so the spine is a whole number of rows that is half an M6 pitch off
# the M6 grid. Near 24 um that leaves 21.6 or 30.24 um.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set x_step $site_width
while {$x_step % $m5_pitch != 0} {
  incr x_step $site_width
}
set channel_x [expr {max(1, round($channel_aim * $dbu / $x_step)) * $x_step}]
set channel_y [expr {max(1, round($channel_aim * $dbu / $row_height)) * $row_height}]
set spine ""
for {set rows 1} {$rows * $row_height < 3 * $spine_aim * $dbu} {incr rows} {
  set candidate [expr {$rows * $row_height}]
  if {($candidate - $m6_pitch / 2) % $m6_pitch == 0 &&
      ($spine eq "" || abs($candidate - $spine_aim * $dbu) < abs($spine - $spine_aim * $dbu))} {
    set spine $candidate
  }
}
if {$partition_width % $x_step != 0 || $partition_height % $row_height != 0 || $partition_height % $m6_pitch != 0} {
  error "partition [microns $partition_width] x [microns $partition_height] um is off the site, row or M6 grid"
}

# OUTLINE
# The core is the spine alone, so the top's rows, cells and own grid stay in
# it. The floorplan starts with the whole die as core, since neither it nor
# the macro placement takes partitions outside the core, which is cut down to
# the spine once they are placed.
set die_width [expr {5 * $channel_x + 4 * $partition_width}]
set die_height [expr {2 * $channel_y + 2 * $partition_height + $spine}]
set south_y $channel_y
set spine_y [expr {$south_y + $partition_height}]
set north_y [expr {$spine_y + $spine}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area "0 0 [microns $die_width] [microns $die_height]" \
  -core_area "0 0 [microns $die_width] [microns $die_height]"
source $::env(MAKE_TRACKS)

# The top's M6 tracks take the phase of the partitions' own, which are the
# platform's counted from each partition's lower edge.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_x [$m6_grid getGridX]
set platform_offset [expr {[lindex [$m6_grid getGridY] 0] % $m6_pitch}]
set m6_offset [expr {($north_y + $platform_offset) % $m6_pitch}]
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset [microns [lindex $m6_x 0]] -x_pitch [microns [expr {[lindex $m6_x 1] - [lindex $m6_x 0]}]] \
  -y_offset [microns $m6_offset] -y_pitch [microns $m6_pitch]

puts [format "Top outline %.3f x %.3f um, spine %.3f um, channels %.3f and %.3f um" \
        [microns $die_width] [microns $die_height] [microns $spine] [microns $channel_x] [microns $channel_y]]

# PARTITIONS
# North row west to east in R0, south row mirrored so that every pin edge faces the spine.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$channel_x + $column * ($partition_width + $channel_x)}]
  if {$index < 4} {
    place_macro -macro_name [[lindex $partitions $index] getName] -location "[microns $x] [microns $north_y]" \
      -orientation R0 -exact
  } else {
    place_macro -macro_name [[lindex $partitions $index] getName] -location "[microns $x] [microns $south_y]" \
      -orientation MX -exact
  }
  [lindex $partitions $index] setPlacementStatus FIRM
}

# Each partition's M5 pins and M6 tracks must lie on the top's tracks.
foreach partition $partitions {
  lassign [$partition getLocation] x y
  set first_track [expr {[$partition getOrient] eq "MX" ? $y + $partition_height - $platform_offset
                                                       : $y + $platform_offset}]
  if {$x % $x_step != 0 || $y % $row_height != 0 || ($first_track - $m6_offset) % $m6_pitch != 0} {
    error "[$partition getName] at [microns $x] [microns $y] is off the top's grids"
  }
}

# SPINE CORE
# One row is left out along each partition edge, so that no rail of the top
# meets a partition's own rails.
set core_y0 [expr {$spine_y + $row_height}]
set core_y1 [expr {$north_y - $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::Rect "" 0 $core_y0 $die_width $core_y1]

# PINS
# Intake and memory port on the west edge, register port and scan on the
# east edge, centred on the spine, alternating between the pin layers.
proc ordered_ports {block groups} {
  set ports {}
  foreach group $groups {
    lassign $group name low high
    set bits {}
    foreach bterm [$block getBTerms] {
      regexp {^([^\[]*)(\[([0-9]+)\])?$} [$bterm getName] -> base - bit
      if {$base ne $name} {
        continue
      }
      if {$bit eq ""} {
        set bit 0
      }
      if {$low eq "" || ($bit >= $low && $bit <= $high)} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Ports take every few tracks of their layer, in turns between the layers,
# south to north and centred on the spine. What the spine's edge cannot hold
# spills evenly into the edge channels on both sides.
proc place_edge_ports {ports x centre layers step} {
  set tech [ord::get_db_tech]
  set count [llength $ports]
  set spans {}
  foreach layer $layers {
    lappend spans [expr {$step * [[$tech findLayer $layer] getPitch]}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set layer_index [expr {$index % [llength $layers]}]
    set slot [expr {$index / [llength $layers]}]
    set slots [expr {($count - $layer_index + [llength $layers] - 1) / [llength $layers]}]
    set y [expr {$centre + ($slot - ($slots - 1) / 2.0) * [lindex $spans $layer_index]}]
    place_pin -pin_name [lindex $ports $index] -layer [lindex $layers $layer_index] \
      -location "[microns $x] [microns $y]" -force_to_die_boundary
  }
}

set spine_centre [expr {$spine_y + $spine / 2}]
set west_ports [ordered_ports $block {
  in_instr in_valid in_group in_ready clk rst_n
  mem_req_valid mem_req_data mem_req_credit mem_rsp_credit mem_rsp_valid mem_rsp_tag mem_rsp_data
}]
# Scan ports of the south row's partitions lie south of the register port,
# those of the north row north of it. The ranges follow the top's own chains
# in the settings.
set top_chains [concat {*}[dict values $scan_chains]]
set top_first [tcl::mathfunc::min {*}$top_chains]
set top_last [tcl::mathfunc::max {*}$top_chains]
set north_last [expr {$top_first / 2 - 1}]
set east_ports [ordered_ports $block [subst {
  {scan_in [expr {$north_last + 1}] [expr {$top_first - 1}]} {scan_out [expr {$north_last + 1}] [expr {$top_first - 1}]}
  reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  scan_en {scan_in $top_first $top_last} {scan_out $top_first $top_last}
  {scan_in 0 $north_last} {scan_out 0 $north_last}
}]]
if {[llength $west_ports] + [llength $east_ports] != [llength [$block getBTerms]]} {
  error "the pin order names [expr {[llength $west_ports] + [llength $east_ports]}] of [llength [$block getBTerms]] ports"
}
place_edge_ports $west_ports 0 $spine_centre $pin_layers $pin_track_step
place_edge_ports $east_ports $die_width $spine_centre $pin_layers $pin_track_step

# PORT REGISTERS
# The registers that meet a data port through buffers and inverters alone
# are held to the spine's end beside that port's edge, where the plan puts
# the intake, memory-port and register-port registers.
proc single_register_load {gate} {
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[regexp {^DFFHQN} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        return [$load getInst]
      }
    }
  }
  return ""
}

proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^DFFHQN} $master]} {
        if {[[$iterm getMTerm] getName] in {D QN}} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        # A synchronous reset puts one gate between a port and its register
        # (u_mem_arbiter.credit_in_q). Such a gate is followed when it feeds
        # that one register alone.
        set flop [single_register_load $inst]
        if {$flop ne ""} {
          lappend found $flop
        }
      }
    }
  }
  return [lsort -unique $found]
}

set depth [expr {round($port_register_depth * $dbu)}]
foreach {edge ports x0 x1} [list west $west_ports 0 $depth east $east_ports [expr {$die_width - $depth}] $die_width] {
  set region [odb::dbRegion_create $block ${edge}_port_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $core_y0 $x1 $core_y1
  set group [odb::dbGroup_create $region ${edge}_port_registers]
  set count 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$name in {clk reg_clk} || [string match scan_* $name]} {
      continue
    }
    foreach flop [port_registers $bterm] {
      if {[$flop getGroup] eq "NULL"} {
        $group addInst $flop
        incr count
      }
    }
  }
  puts "Port registers: $count on the $edge edge"
}
