# SCAN TWINS
# Every flop that synthesis may use has a scan twin of the same drive and Vt.
# SDFH has only QN, and its QN shows the complement of the captured value, so
# each chain inverts at every stage.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
      }
      continue
    }

    # The scan flop takes the flop's name, nets and placement group. SI stays
    # open until stitching.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops replaced by their scan twins"
}

# CLOCK DOMAINS
# The port that clocks a pin, traced back through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# STITCHING
# Chains are built by location: the flops of a clock are cut into vertical
# strips of equal count, one a chain, and each chain climbs the west half of
# its strip and comes back down the east half, so it starts and ends near the
# south edge.
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  return $bterm
}

proc flop_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

proc stitch_scan_chains {chains limit sync_pattern report} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "[llength [dict get $domains $clock]] scan flops on '$clock', which has no chain"
    }
  }

  set out [open $report w]
  dict for {clock ports} $chains {
    set flops [lsort -real -index 0 [dict get $domains $clock]]
    set count [llength $flops]
    set chain_count [llength $ports]
    # The ports fix the number of chains, so a longer chain is reported, not refused.
    if {$count > $chain_count * $limit} {
      set excess "$count flops on $clock give chains over the limit of $limit"
      puts "Warning: scan: $excess"
      puts $out "over limit: $excess"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set first [expr {$chain * $count / $chain_count}]
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      set strip [lrange $flops $first $last]
      set half [expr {[llength $strip] / 2}]
      set order [concat [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                        [lsort -real -decreasing -index 1 [lrange $strip $half end]]]
      set order [lmap entry $order {lindex $entry 2}]

      # A chain must not end on a synchronizer's first stage.
      set end [expr {[llength $order] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![string match $sync_pattern [[lindex $order $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "chain $chain of $clock holds only synchronizer stages"
      }
      set moved [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $moved

      # scan_in, through every SI, to scan_out
      set port [lindex $ports $chain]
      set scan_in [scan_port $block "scan_in\[$port\]"]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
      }
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [flop_net $block $flop]
      }

      # The RTL ties scan_out low; its tie cell goes.
      set scan_out [scan_port $block "scan_out\[$port\]"]
      set old_net [$scan_out getNet]
      $scan_out disconnect
      if {$old_net ne "NULL"} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      $scan_out connect $net

      puts $out "chain $port clock $clock length [llength $order]"
      foreach flop $order {
        puts $out "  [string map {\\ {}} [$flop getName]]"
      }
      puts "Scan: chain $port on $clock, [llength $order] flops"
    }
  }
  close $out
}

# ORDER BY CLOCK LEAF
# After the tree, the flops of each clock are ordered by the leaf net that
# clocks them, so that a scan link seldom joins two leaves whose clocks
# differ. Leaves follow each other west to east, and the chains are cut from
# that order at the lengths they had. A chain's ports and the buffers at them
# stay, and a buffer or inverter pair left with no load on a former link
# goes. Repair puts such pairs on links, so a link never inverts.
proc scan_link_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $net]
        }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_scan_chain {block port} {
  set net [[scan_port $block "scan_in\[$port\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_link_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $port: [llength $loads] scan loads after [$net getName]"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      return $flops
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

proc flop_xy {flop} {
  lassign [$flop getLocation] x y
  return [list $x $y]
}

# Nearest-neighbour walk through one leaf's flops, from a point.
proc leaf_walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [flop_xy [lindex $flops $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [flop_xy $flop] x y
  }
  return $order
}

proc leaf_changes {order} {
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc reorder_scan_chains {chains sync_pattern report} {
  set block [ord::get_db_block]
  set out [open $report w]
  dict for {clock ports} $chains {
    set old_chains {}
    set all {}
    set before 0
    foreach port $ports {
      set flops [trace_scan_chain $block $port]
      lappend old_chains $flops
      lappend all {*}$flops
      incr before [leaf_changes $flops]
    }

    # Leaves by the mean x of their flops, west to east.
    set leaves [dict create]
    foreach flop $all {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {leaf flops} $leaves {
      set sum 0
      foreach flop $flops {
        incr sum [lindex [flop_xy $flop] 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $flops]}] $leaf]
    }
    set order {}
    set x 0
    set y 0
    foreach entry [lsort -real -index 0 $ranked] {
      set walk [leaf_walk [dict get $leaves [lindex $entry 1]] $x $y]
      lappend order {*}$walk
      lassign [flop_xy [lindex $walk end]] x y
    }

    # Ends of every chain, taken before any link moves.
    set heads {}
    set tails {}
    foreach old $old_chains {
      lappend heads [[[lindex $old 0] findITerm SI] getNet]
      lappend tails [lindex [scan_link_loads [[[lindex $old end] findITerm QN] getNet]] 0]
    }
    set link_buffers {}
    foreach flop $all {
      set input [$flop findITerm SI]
      set net [$input getNet]
      $input disconnect
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend link_buffers [[$iterm getInst] getName]
        }
      }
    }

    # Cut at the old lengths and restitch each chain between its own ends.
    set first 0
    set after 0
    foreach port $ports old $old_chains head $heads tail $tails {
      set chain [lrange $order $first [expr {$first + [llength $old] - 1}]]
      incr first [llength $old]

      # A chain must not end on a synchronizer's first stage.
      set end [expr {[llength $chain] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![string match $sync_pattern [[lindex $chain $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "chain $port of $clock holds only synchronizer stages"
      }
      set moved [lindex $chain $index]
      lset chain $index [lindex $chain $end]
      lset chain $end $moved
      incr after [leaf_changes $chain]

      set net $head
      foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [flop_net $block $flop]
      }

      # The scan output, or the buffer in front of it, moves to the new last flop.
      lassign $tail kind object tail_net
      if {$kind ne "port"} {
        error "chain $port does not end on a scan output"
      }
      set tail_driver NULL
      foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tail_driver [$iterm getInst]
        }
      }
      if {$tail_driver eq "NULL" || [string match SDFH* [[$tail_driver getMaster] getName]]} {
        $object disconnect
        $object connect $net
      } else {
        foreach iterm [$tail_driver getITerms] {
          if {[$iterm isInputSignal]} {
            set buffer_input $iterm
          }
        }
        set old_input [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
        foreach iterm [$old_input getITerms] {
          if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend link_buffers [[$iterm getInst] getName]
          }
        }
      }

      puts $out "chain $port clock $clock length [llength $chain]"
      foreach flop $chain {
        puts $out "  [string map {\\ {}} [$flop getName]]"
      }
    }

    # Link buffers that drive nothing now. They go by name, since one can be
    # listed twice and is gone the second time.
    set removed 0
    while {[llength $link_buffers] > 0} {
      set link_buffers [lassign $link_buffers name]
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        continue
      }
      set output NULL
      set input NULL
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend link_buffers [[$iterm getInst] getName]
        }
      }
    }
    puts "Scan: $clock chains ordered by clock leaf, [dict size $leaves] leaves, links between leaves $before before and $after after, $removed link buffers removed"
  }
  close $out
}
