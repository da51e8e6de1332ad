# FLOORPLAN
set core_utilization 0.62       ;# cells and macros over the core
set core_aspect_ratio 1.4       ;# width over height
set outline_step 8.64           ;# height step: 32 rows and 135 M6 tracks
set bank_channel_width 12.0
set bank_ibuf_gap 4.32
set macro_halo {2.0 1.08}       ;# x and y keep-out, also the row cut
set channel_max_density 25       ;# percent: taps, SRAM hold buffers, select and merge
set mouth_depth 10.8
set mouth_margin 6.0            ;# beyond each bank edge
set mouth_max_density 40
set pin_layer M5

# M6 tracks that the top level owns: 16 in every 48, counted from the lower edge
set reserved_m6_tracks 16
set reserved_m6_period 48

# POWER
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_periods 1          ;# strap pitch in reserved band periods

# PLACEMENT
set place_density 0.70
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_chain_limit 1500
set scan_sync_first_stage *sync_stage1*   ;# no chain may end on one

# CLOCK TREE
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set sram_masters {fakeram_256x64 fakeram7_128x64}
set setup_margin 10.0           ;# ps
set hold_margin 5.0             ;# ps

# ROUTING
set route_top_layer M6
set global_route_adjustment 0.3

# FINAL PARASITICS
# The final layout is extracted as sign-off extracts it, so that the views
# and the handed-off SPEF agree with sign-off's timing.
set signoff_parasitics 1
