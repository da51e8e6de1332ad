add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# M6 straps sit between the reserved bands: each VSS and VDD pair takes the
# middle of a free stretch, so the pitch is a whole number of band periods.
# A strap's offset is its centre line.
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set band_period [expr {$reserved_m6_period * $m6_pitch}]
set free_start [expr {$reserved_m6_tracks * $m6_pitch}]
set free_span [expr {$band_period - $free_start}]
set pair_span [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set m6_strap_offset [expr {$free_start + ($free_span - $pair_span + $m6_strap_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch [expr {$m6_strap_periods * $band_period}] -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
