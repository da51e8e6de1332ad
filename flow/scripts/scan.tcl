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
