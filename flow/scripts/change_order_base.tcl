set load_stage base
source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]

# SCAN STRUCTURE OF THE BASE LAYOUT
# Each flop keeps its master, and each chain its order, so that the changed
# netlist can be given the same scan structure before it is compared with the
# layout. Chains are traced from scan_out back to scan_in through the buffers
# that hold repair put on the shift paths.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_back {net target_port} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne $target_port} {
          error "shift path reaches [$bterm getName], not $target_port"
        }
        return [list port $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "shift net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list block $inversions]
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $inversions]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "shift path runs through [$inst getName] ($master), which is no buffer"
    }
    # Setup repair on the grade's top also drives shift paths with the
    # kit's clock inverters (CKINVDC).
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set out [open $::env(RESULTS_DIR)/base_scan.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $out [list register [$inst getName] $master]
  }
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set order {}
  lassign [trace_back [$bterm getNet] "scan_in\[$port\]"] inst inversions
  # At the top, a partition's chains run from its own scan pins to the top's
  # ports as the RTL connects them, and stay so in the changed netlist.
  if {$inst eq "block"} {
    puts "chain $port: a block's scan output, kept as the netlist connects it"
    continue
  }
  while {$inst ne "port"} {
    if {$inst eq "block"} {
      error "chain $port runs through a block's pin"
    }
    if {$inversions % 2} {
      error "an odd number of inverters lies before chain $port's output or after [$inst getName]"
    }
    set order [linsert $order 0 [$inst getName]]
    lassign [trace_back [[$inst findITerm SI] getNet] "scan_in\[$port\]"] inst inversions
  }
  if {$inversions % 2} {
    error "an odd number of inverters lies after scan_in\[$port\]"
  }
  puts $out [list chain $port $order]
  puts "chain $port: [llength $order] flops"
}
close $out
