# A placed top level in DEF for the self test of check_targets.py: eight
# partitions in two rows, ports on their edges, and all 73 scan chains.
# With faults, u_pair5 is not mirrored, the east channel is 15 um wide,
# reg_ack sits on the west edge, chain 12 passes a top flop before its
# partition and chain 70 takes a clk flop.

PARTITION_WIDTH = 133056
PARTITION_HEIGHT = 95040
CHANNEL = 10000
SPINE = 24000


def build(faults=False):
    width = 4 * PARTITION_WIDTH + 5 * CHANNEL + (5000 if faults else 0)
    height = 2 * PARTITION_HEIGHT + SPINE + 2 * CHANNEL
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN atacamite_tiu ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]

    # COMPONENTS
    components = []
    north_y = CHANNEL + PARTITION_HEIGHT + SPINE
    for index in range(8):
        column = index % 4
        x = CHANNEL + column * (PARTITION_WIDTH + CHANNEL)
        y = north_y if index < 4 else CHANNEL
        orient = "N" if index < 4 or (faults and index == 5) else "FS"
        components.append((f"u_pair{index}", "tiu_lane_pair", x, y, orient))
    flop_x = 300000
    for chain in range(64, 73):
        for stage in "ab":
            components.append((f"u_scan/flop_{chain}_{stage}", "SDFHx1_ASAP7_75t_L", flop_x, 115000, "N"))
            flop_x += 2000
    components.append(("u_in_buf", "BUFx2_ASAP7_75t_L", 2000, 115000, "N"))
    components.append(("u_gate", "ICGx1_ASAP7_75t_R", 310000, 116080, "N"))
    if faults:
        components.append(("u_scan/stray", "SDFHx1_ASAP7_75t_L", 320000, 116080, "N"))
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in components]
    lines.append("END COMPONENTS")

    # PINS
    west = [("clk", "INPUT"), ("rst_n", "INPUT"), ("in_valid", "INPUT"), ("in_ready", "OUTPUT"), ("mem_req_valid", "OUTPUT")]
    east = [("reg_clk", "INPUT"), ("reg_rst_n", "INPUT"), ("reg_req", "INPUT"), ("scan_en", "INPUT")]
    east += [(f"scan_in[{chain}]", "INPUT") for chain in range(73)] + [(f"scan_out[{chain}]", "OUTPUT") for chain in range(73)]
    if faults:
        west.append(("reg_ack", "OUTPUT"))
    else:
        east.append(("reg_ack", "OUTPUT"))
    lines.append(f"PINS {len(west) + len(east)} ;")
    for side, pins in (("west", west), ("east", east)):
        for number, (name, direction) in enumerate(pins):
            y = 100000 + 96 * number
            layer = "M4" if number % 2 == 0 else "M6"
            rect, x = ("( 0 -12 ) ( 96 12 )", 0) if side == "west" else ("( -96 -12 ) ( 0 12 )", width)
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"  + PORT + LAYER {layer} {rect} + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    # NETS
    nets = []
    for chain in range(64):
        pair, bit = chain // 8, chain % 8
        if chain == 0:
            nets.append(("scan_in[0]", "( PIN scan_in[0] ) ( u_in_buf A )"))
            nets.append(("scan_in_0_buffered", "( u_in_buf Y ) ( u_pair0 scan_in[0] )"))
        elif faults and chain == 12:
            nets.append(("scan_in[12]", "( PIN scan_in[12] ) ( u_scan/stray SI )"))
            nets.append(("stray", f"( u_scan/stray QN ) ( u_pair{pair} scan_in[{bit}] )"))
        else:
            nets.append((f"scan_in[{chain}]", f"( PIN scan_in[{chain}] ) ( u_pair{pair} scan_in[{bit}] )"))
        nets.append((f"scan_out[{chain}]", f"( u_pair{pair} scan_out[{bit}] ) ( PIN scan_out[{chain}] )"))
    for chain in range(64, 73):
        nets.append((f"scan_in[{chain}]", f"( PIN scan_in[{chain}] ) ( u_scan/flop_{chain}_a SI )"))
        nets.append((f"chain_{chain}", f"( u_scan/flop_{chain}_a QN ) ( u_scan/flop_{chain}_b SI )"))
        nets.append((f"scan_out[{chain}]", f"( u_scan/flop_{chain}_b QN ) ( PIN scan_out[{chain}] )"))
    core_flops = [f"u_scan/flop_{chain}_{stage}" for chain in range(64, 72) for stage in "ab" if chain != 65]
    register_flops = ["u_scan/flop_72_a"] + ([] if faults else ["u_scan/flop_72_b"])
    core_flops += ["u_scan/flop_72_b"] if faults else []
    core_flops += ["u_scan/stray"] if faults else []
    clock_loads = " ".join(f"( {flop} CLK )" for flop in core_flops)
    nets.append(("clk", f"( PIN clk ) {clock_loads} ( u_gate CLK ) " + " ".join(f"( u_pair{index} clk )" for index in range(8))))
    nets.append(("gclk", "( u_gate GCLK ) ( u_scan/flop_65_a CLK ) ( u_scan/flop_65_b CLK )"))
    nets.append(("reg_clk", "( PIN reg_clk ) " + " ".join(f"( {flop} CLK )" for flop in register_flops)))
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"- {name} {connections} ;" for name, connections in nets]
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"
