# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The top gives the tester 2.5 ns at its scan ports. Up to 1.5 ns more goes
# to the route from the east edge, so the partition keeps 6 ns.
set scan_port_delay 4000

source [file join [file dirname [info script]] common.sdc]
