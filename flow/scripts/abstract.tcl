set load_stage $::env(ABSTRACT_STAGE)
source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set abstract_dir $::env(RESULTS_DIR)/abstract

# A driving cell on the clock port would count into every arc of the view,
# so the constraints are read with set_driving_cell turned into a no-op. That
# also covers the files that the constraints source.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {$load_stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A placed partition is timed on estimates with ideal clocks, a finished one
# on its extracted wires and its own clock tree.
if {$load_stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$load_stage.spef
}

write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  # LEF: every used layer is closed over the block, but M6 is open on the
  # reserved bands, where the top level routes across the partition.
  set raw_lef $abstract_dir/${design}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
  set band_period [expr {$reserved_m6_period * $m6_pitch}]
  set m6_rects {}
  for {set band_y 0.0} {$band_y < $height} {set band_y [expr {$band_y + $band_period}]} {
    set y0 [expr {$band_y + $reserved_m6_tracks * $m6_pitch}]
    set y1 [expr {min($band_y + $band_period - $m6_pitch / 2, $height)}]
    if {$y0 < $y1} {
      lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $y0 $width $y1]
    }
  }

  set lef_in [open $raw_lef]
  set lef_lines [split [read $lef_in] "\n"]
  close $lef_in
  # The make recipe then adds the block's metal beyond the outline to these
  # obstructions, from its GDS (flow/scripts/abstract_overhang.py).
  set lef_out [open $abstract_dir/${design}_outline.lef w]
  set in_obs 0
  set layer ""
  foreach line $lef_lines {
    if {[regexp {^\s*SIZE } $line]} {
      puts $lef_out "  SYMMETRY X Y ;"
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      puts $lef_out $line
      if {$layer eq "M6"} {
        puts $lef_out [join $m6_rects "\n"]
      }
      continue
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      # Shapes are cut to the outline, since the top abuts rows at its edges.
      if {$layer ne "M6"} {
        puts $lef_out [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
                         [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      }
      continue
    }
    puts $lef_out $line
  }
  close $lef_out
  file delete $raw_lef
}
