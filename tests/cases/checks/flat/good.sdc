create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 100 [get_ports in_d]
set_input_delay {*}$core_clock -min 50 [get_ports in_d]
set_output_delay {*}$core_clock -max 100 [get_ports out_q]
set_output_delay {*}$core_clock -min 0 [get_ports out_q]
