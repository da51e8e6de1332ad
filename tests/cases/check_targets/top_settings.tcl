set pin_layers {M4 M6}
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains {clk {64 65 66 67 68 69 70 71} reg_clk {72}}
set scan_chain_limit 1500
