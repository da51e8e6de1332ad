include = ["signoff/tiu_lane_pair_1g2.limits.toml", "signoff/tiu_lane_pair.power.toml"]
design = "build/grade/tiu_lane_pair_1g2.json"

[files]
synth = "build/tiu_lane_pair_1g2/synth.v"
def = "build/tiu_lane_pair_1g2/final.def"
gds = "build/tiu_lane_pair_1g2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiu_lane_pair_1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiu_lane_pair_1g2/shift.sdc"]

# SRAMS
# The kit ships no model of the instruction-buffer macro and one that ORs
# writes into the bank macro, so both take the project's own.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

# PORT BUDGETS
# Every spine port is registered at its pin. The top's register on the other
# side is up to about 290 um away across the spine, so each side takes about
# 0.4 ns of the cycle outside the partition.
[[timing.port]]
name = ["rst_n", "cfg_*", "bc_*", "trk_*", "ur_*", "mq_*", "mr_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The scan ports run straight to the top's east edge, up to about 550 um away.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the top gives the tester 2.5 ns at its ports and the route from the
# east edge up to 1.5 ns more.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after a first placement; the RTL leaves scan_in unread and ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mr_tag[13]", "mr_tag[14]", "mr_tag[15]"]
reason = "the tag's lane bits 3 to 1 name the partition, which the top has already decoded into this partition's mr_valid; the partition reads only the bit of its own lane"
