read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def

# Cells, macros and pins, without the supply grid, which would cover them.
# About 700 pixels across; where cells come out smaller than a pixel, as on
# the top level, the placement density stands in for them.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 700.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  if {$::env(IMAGE_STAGE) ne "place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$resolution > 0.25} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
  }
  gui::fit
  save_image -resolution $resolution $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).png
}
gui::show $draw false
