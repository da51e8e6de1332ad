add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MESH
# Rails and the M5 and M6 straps stay in the spine, which is the core. The M7
# straps and the M8 and M9 mesh cover the die, and M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}] -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}] -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 keep the cut pitches that the rule deck's spacing needs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's M6 supply pins meet the M7 straps that cross it. The M8
# straps over the partitions belong to their own grid, because the core's
# horizontal straps start at the spine and would leave the south row without
# M8, so that its current would reach the bumps only along the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tiu_lane_pair}
add_pdn_stripe -grid partitions -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
  -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
