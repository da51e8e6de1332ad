include = ["signoff/atacamite_tiu.limits.toml", "signoff/atacamite_tiu.power.toml"]
design = "build/reg_port_eco/atacamite_tiu.json"
patience = 2

# Release 1.2: the top after the front-end and register-port ECOs, with the
# partitions of the base revision.
[files]
synth = "build/reg_port_eco/atacamite_tiu/synth.v"
def = "build/reg_port_eco/atacamite_tiu/final.def"
gds = "build/reg_port_eco/atacamite_tiu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atacamite_tiu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atacamite_tiu/shift.sdc"]

# MACROS
# The SRAMs sit inside the partitions, and the kit ships no model of the
# instruction-buffer macro and one that ORs writes into the bank macro.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "tiu_lane_pair"
lef = "build/tiu_lane_pair/abstract/tiu_lane_pair.lef"
gds = "build/tiu_lane_pair/final.gds"
lib = { slow = "build/tiu_lane_pair/abstract/tiu_lane_pair_SS.lib", typical = "build/tiu_lane_pair/abstract/tiu_lane_pair_TT.lib", fast = "build/tiu_lane_pair/abstract/tiu_lane_pair_FF.lib" }

# PORT BUDGETS
# The functional ports keep the specification's budgets in shift.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["mem_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# rst_n meets one flop at the west edge and takes the memory port's budget.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.455]

# The scan ports are timed at the core clock in func. The partitions leave
# 0.5 ns outside their scan pins, most of it for the route from the east edge.
# In shift the tester drives and strobes them with a quarter of the cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q*"]
to = ["u_csr.u_req_sync.sync_stage1_q*"]
reason = "register-port request, a level held until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_q*"]
to = ["u_reg_port.u_ack_sync.sync_stage1_q*"]
reason = "core acknowledge, a level held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.reset_q*"]
to = ["u_reg_port.u_reset_sync.sync_stage1_q*"]
reason = "core reset flag, held until the core has seen the request low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q*", "u_reg_port.addr_q*", "u_reg_port.wdata_q*"]
reason = "held access fields, stable while the request is up and used only when the synchronized request is served"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_q*"]
to = ["u_reg_port.rdata_q*"]
reason = "read data, held from the serve until the next access and captured when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is registered at the west edge and passed down a pipeline of equal depth to every clk flop"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register-side reset is registered at the east edge and passed down a pipeline to every reg_clk flop"

# REGISTER-PORT ECO
# Release 1.2 starts from release 1.1's routed top. The partitions, macros,
# pins, the outline and the clock tree stay, and no base cell moves.
[frozen]
start = "build/front_end_eco/atacamite_tiu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_47367_", "rebuffer804"]
reason = "the register-port ECO starts from release 1.1's routed top; the partitions, macros, pins, outline and clock tree stay, and no base cell moves; the patch removes one gate of the handshake's old next-state logic (_47367_, AO21), which no longer drives anything, and the inverter whose only load was that gate (rebuffer804, from release 1.0's timing repair)"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after a first placement; the RTL leaves scan_in unread and ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["mem_req_data[81]", "mem_req_data[82]", "mem_req_data[83]", "mem_req_data[84]", "mem_req_data[85]", "mem_req_data[86]", "mem_req_data[87]", "mem_req_data[88]", "mem_req_data[89]", "mem_req_data[90]", "mem_req_data[91]", "mem_req_data[92]", "mem_req_data[93]", "mem_req_data[94]", "mem_req_data[95]", "mem_req_data[96]", "mem_req_data[97]", "mem_req_data[98]", "mem_req_data[99]", "mem_req_data[100]", "mem_req_data[101]", "mem_req_data[102]", "mem_req_data[103]", "mem_req_data[104]", "mem_req_data[105]", "mem_req_data[106]", "mem_req_data[107]", "mem_req_data[108]", "mem_req_data[109]", "mem_req_data[110]", "mem_req_data[111]", "mem_req_data[112]", "mem_req_data[113]", "mem_req_data[114]", "mem_req_data[115]", "mem_req_data[116]", "mem_req_data[117]", "mem_req_data[118]", "mem_req_data[119]", "mem_req_data[120]", "mem_req_data[121]", "mem_req_data[122]", "mem_req_data[123]", "mem_req_data[124]", "mem_req_data[125]", "mem_req_data[126]", "mem_req_data[127]"]
reason = "bits 127 to 81 of the request word are 0 by the request format of the interface"

[[allow]]
what = "unread_input"
names = ["in_instr[28]", "in_instr[29]", "in_instr[30]", "in_instr[31]"]
reason = "the intake ignores bits 31 to 28 of the instruction word, which the front end fills with the uniform-source and uniform-destination flags"
