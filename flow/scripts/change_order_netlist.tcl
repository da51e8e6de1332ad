source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
set block [ord::get_db_block]

# SCAN FLOPS
# The changed netlist takes the base layout's scan flops, masters and chain
# order, so that only the changed logic differs from the layout.
swap_scan_flops

set scan_file [open $::env(RESULTS_DIR)/base_scan.txt]
set records [split [string trim [read $scan_file]] "\n"]
close $scan_file

set resized 0
foreach record $records {
  if {[lindex $record 0] ne "register"} {
    continue
  }
  lassign $record kind name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the base layout is not in the changed netlist"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr resized
  }
}
puts "Scan: $resized flops take the base layout's master"

# CHAINS
foreach record $records {
  if {[lindex $record 0] ne "chain"} {
    continue
  }
  lassign $record kind port order
  set scan_in [scan_port $block "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  foreach name $order {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $net
    set net [flop_net $block $flop]
  }

  # The RTL ties scan_out low; its tie cell goes.
  set scan_out [scan_port $block "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  puts "Scan: chain $port, [llength $order] flops"
}

write_verilog $::env(RESULTS_DIR)/target.v
