# generated-by: layout tool source=0123abcd
current_design block
create_clock -name clk -period 909.0000 [get_ports {clk}]
set_input_delay 365.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_in.valid_q/CLK}] [get_ports {in_valid}]
set_load -pin_load 4.0000 [get_ports {in_ready}]
