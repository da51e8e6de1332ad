current_design block
create_clock -name clk -period 909.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {in_d}]
set_load -pin_load 4.0000 [get_ports {out_q}]
set_input_delay 50.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {second/CLK}] [get_ports {in_d}]
set_input_delay 365.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {second/CLK}] [get_ports {in_d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {second/CLK}] [get_ports {out_q}]
set_output_delay 455.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {second/CLK}] [get_ports {out_q}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
