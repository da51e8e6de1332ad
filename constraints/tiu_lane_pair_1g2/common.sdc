# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their cells take 10% either way in
# place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Spine ports
# Every one is registered next to its pin. The top's register on the other
# side is up to about 290 um away across the spine, which takes about 400 ps
# of the cycle with its clock-to-output, and leaves the rest to the partition.
set spine_inputs [get_ports {rst_n cfg_pair[*] cfg_group[*] bc_valid bc_lane_en[*] bc_instr[*] trk_hold[*] ur_valid ur_group ur_reg[*] ur_data[*] mq_credit mr_valid mr_data[*] mr_tag[*]}]
set spine_outputs [get_ports {trk_start[*] mq_valid mq_data[*]}]
set_input_delay {*}$core_clock -max 400 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max 400 $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# Scan ports
# The kit's scan flops time the scan input in every mode, whatever scan_en
# holds, so these ports get a delay in each mode, set by the mode file as
# scan_port_delay.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
