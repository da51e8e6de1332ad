# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Functional mode: every scan flop and clock gate takes functional data.
set_case_analysis 0 [get_ports scan_en]

# The scan ports run straight to the top's east edge, up to about 550 um away
# for u_pair0, so they get more of the cycle outside than the spine ports.
set scan_port_delay 500

source [file join [file dirname [info script]] common.sdc]
