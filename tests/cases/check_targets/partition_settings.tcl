set core_utilization 0.62
set core_aspect_ratio 1.4
set outline_step 8.64
set pin_layer M5
set reserved_m6_tracks 16
set reserved_m6_period 48
set signal_layers M2-M6
set clock_layers M4-M6
set scan_chain_limit 1500
set scan_chains {clk {0 1 2 3 4 5 6 7}}
