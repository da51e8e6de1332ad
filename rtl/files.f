rtl/tiu_pkg.sv
rtl/tiu_clock_gate.sv
rtl/tiu_sync.sv
rtl/tiu_sram_128x64.sv
rtl/tiu_sram_256x64.sv
rtl/tiu_fma_lzc.sv
rtl/tiu_fma_tree.sv
rtl/tiu_fma_alu.sv
rtl/tiu_fma.sv
rtl/tiu_ibuf.sv
rtl/tiu_thread_seq.sv
rtl/tiu_collector.sv
rtl/tiu_bank_arbiter.sv
rtl/tiu_lsu.sv
rtl/tiu_lane.sv
rtl/tiu_pair_mem.sv
rtl/tiu_lane_pair.sv
rtl/tiu_reset_tree.sv
rtl/tiu_intake.sv
rtl/tiu_uniformity.sv
rtl/tiu_scalar.sv
rtl/tiu_broadcast.sv
rtl/tiu_skew_tracker.sv
rtl/tiu_mem_arbiter.sv
rtl/tiu_reg_port.sv
rtl/tiu_csr.sv
rtl/atacamite_tiu.sv
