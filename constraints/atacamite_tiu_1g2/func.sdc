# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# SCAN ENABLE
# Functional mode: every scan flop and clock gate takes functional data.
set_case_analysis 0 [get_ports scan_en]

# The scan flops time the scan ports at the core clock here too. Partition
# chains leave 500 ps outside their own scan pins, most of which the route from
# the east edge takes, so the top gives the outside 100 ps.
set scan_port_delay 100

source [file join [file dirname [info script]] common.sdc]
