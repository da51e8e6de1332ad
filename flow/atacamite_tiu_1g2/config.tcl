# FLOORPLAN
set channel_aim 10.0            ;# between partitions and at the die edge, at most 12
# The spine's height is set by its east-west wiring. At 21.6 um, the legal
# height nearest the 24 um first planned, global routing sent the buses in
# zigzags over the partitions' bands and missed the clock by 0.6 ns, so the
# spine takes the next legal height, 30.24 um.
set spine_aim 30.0
set pin_layers {M4 M6}
set pin_track_step 3            ;# tracks from one port to the next on its layer
set macro_halo {0.0 0.0}       ;# the partitions lie outside the core
set port_register_depth 40.0    ;# from the die edge, in the spine

# POWER
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.416
set m7_strap_spacing 0.16
set m7_strap_pitch 10.752
set mesh_strap_width 1.6        ;# M8 and M9
set mesh_strap_spacing 1.6
set mesh_strap_pitch 20.0

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops supply analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PLACEMENT
set place_density 0.75
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# Chains 64 to 71 hold the top's own clk flops and chain 72 its reg_clk flops.
# The partitions' chains take the bits below them, eight a partition.
set scan_chains {clk {64 65 66 67 68 69 70 71} reg_clk {72}}
set scan_chain_limit 1500
set scan_sync_first_stage *sync_stage1*   ;# no chain may end on one
# Stitched by location after placement and ordered again by clock leaf after
# the tree, which leaves far fewer shift paths between leaves to pad for hold.
set scan_order_by_leaf 1

# CLOCK TREE
# The partitions hang on a trunk of the top's own, and the stock builder makes
# the front end's tree.
set clock_tree_script $::env(LEVEL_DIR)/clock_tree.tcl
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_root_offset 5.0       ;# um east of the port
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_trunk_span 120.0      ;# um between trunk buffers at most
set clock_tree_cells {BUFx12f_ASAP7_75t_L}
set clock_delay_cell BUFx12f_ASAP7_75t_L
set clock_trim_samples 64       ;# front-end registers sampled for their latency
set clock_trim_tolerance 7.0    ;# ps, about half a delay stage
set clock_trim_offset 20.0       ;# ps, front end after the partitions at the estimate
set clock_trim_limit 20         ;# delay stages at most
set clock_trunk_layers M6-M7
set clock_branch_layers M6-M7
set clock_route_stretch 1.1     ;# routed length over the span at most
set clock_route_slack 5.0       ;# um on top of that
set clock_wire_layer M5
set sram_masters {}
set setup_margin 10.0           ;# ps
set hold_margin 5.0             ;# ps

# ROUTING
set route_top_layer M7
# The spine's buses need most of its horizontal tracks. At 0.3 the global
# route detoured them to 2.7 times their distance, which the detailed router
# then followed, although it fits them at 0.15 without a violation.
set global_route_adjustment 0.15

# FINAL PARASITICS
# The final layout is extracted as sign-off extracts it, so that the views
# and the handed-off SPEF agree with sign-off's timing.
set signoff_parasitics 1
