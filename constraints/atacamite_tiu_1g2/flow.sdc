# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan_en has no case analysis here, so that its paths to every scan flop and
# clock gate are timed and its buffer tree is built. The shift paths between
# flops are timed at the core clock in any case, so they get hold repair.
set scan_port_delay 100

source [file join [file dirname [info script]] common.sdc]

# SCAN ENABLE
# scan_en changes only between shift and capture, and the func and shift
# constraints hold it by case analysis, so it is timed nowhere else. Here it is
# bounded like an asynchronous input, so that its buffer tree settles within
# half of a 10 ns shift cycle. The top's bound covers its own tree and the partitions' 4 ns.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 5000
# No hold check on scan_en, which never changes next to a capture edge
set_false_path -hold -from [get_ports scan_en]
