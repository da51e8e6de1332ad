# NETLIST PATCH
# laypnr's update_netlist has the routed layout take on the changed netlist.
# It pairs registers, blocks and ports by name, proves which nets of the
# layout still carry the new netlist's signals, and brings in only the gates
# of the changed cones, which it puts near their loads without legalizing
# them. Cells left without loads go, and the changed nets lose their wires.
proc patch_netlist {netlist} {
  return [update_netlist $netlist]
}

# REPAIR
# Setup repair moves no cell, so unchanged cells keep their places. Hold
# repair pads only the ends that miss the margin, because by default it also
# pads every end that meets hold narrowly, which took 835 buffers on this
# partition in a trial of the ECO.
set change_order_setup_options {-skip_cell_moves}
set change_order_hold_options {-hold_missed_only}
