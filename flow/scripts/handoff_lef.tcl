set load_stage final
source $::env(FLOW_DIR)/scripts/load.tcl
set lef_file $::env(HANDOFF_LEF_OUT)

# LEF
# Every used layer is closed over the block, as for the partition's abstract.
set raw_lef $lef_file.raw
write_abstract_lef -bloat_occupied_layers $raw_lef

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Obstructions are cut to the outline, so that the chip can abut its own
# rows and channels against the block.
set lef_in [open $raw_lef]
set lef_lines [split [read $lef_in] "\n"]
close $lef_in
set lef_out [open $lef_file w]
set in_obs 0
foreach line $lef_lines {
  if {[regexp {^\s*SIZE } $line]} {
    puts $lef_out "  SYMMETRY X Y ;"
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    puts $lef_out [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
                     [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    continue
  }
  puts $lef_out $line
}
close $lef_out
file delete $raw_lef
