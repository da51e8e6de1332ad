# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs sit inside the partitions behind their pin registers, so no top
# path meets one, and their typical-only derate is set at the partition.

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Instruction intake
set intake_inputs [get_ports {in_valid in_group in_instr[*]}]
set_input_delay {*}$core_clock -max 365 $intake_inputs
set_input_delay {*}$core_clock -min 0 $intake_inputs
set_output_delay {*}$core_clock -max 365 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Memory port
set memory_inputs [get_ports {mem_req_credit mem_rsp_valid mem_rsp_data[*] mem_rsp_tag[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_credit}]
set_input_delay {*}$core_clock -max 455 $memory_inputs
set_input_delay {*}$core_clock -min 0 $memory_inputs
set_output_delay {*}$core_clock -max 455 $memory_outputs
set_output_delay {*}$core_clock -min 0 $memory_outputs

# Core reset
# rst_n enters at the west edge and meets one flop there. It takes the memory
# port's 455 ps, half the cycle, which leaves the most to the reset source.
set_input_delay {*}$core_clock -max 455 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Register port
# reg_rst_n belongs to the register-port interface and takes its 2.25 ns, so
# the host's reset logic sees the same budget as its request.
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2250 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2250 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan ports
# Chains 0 to 71 are clocked by clk and chain 72 by reg_clk. The kit's scan
# flops time the scan input in every mode, whatever scan_en holds, so these
# ports get a delay in each mode, set by the mode file as scan_port_delay.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set register_scan_input [get_ports {scan_in[72]}]
set register_scan_output [get_ports {scan_out[72]}]
set_input_delay {*}$core_clock -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max $scan_port_delay $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_output_delay {*}$register_clock -max $scan_port_delay $register_scan_output
set_output_delay {*}$register_clock -min 0 $register_scan_output

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Only the register-port request and
# acknowledge cross, through two-flop synchronizers, and the held address,
# write data and read data are stable while they do. Each direction is bounded
# to one core cycle, so that held data settles before the synchronized request
# can select it, and has no hold check.

# Bound from the register port into the core
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 833
# No hold check from the register port into the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound from the core back to the register port
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 833
# No hold check from the core back to the register port
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
