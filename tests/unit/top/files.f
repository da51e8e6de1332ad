rtl/tiu_pkg.sv
rtl/tiu_clock_gate.sv
rtl/tiu_sync.sv
rtl/sim/ICGx1_ASAP7_75t_R.sv
rtl/tiu_fma_lzc.sv
rtl/tiu_fma_tree.sv
rtl/tiu_fma_alu.sv
rtl/tiu_fma.sv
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
tests/unit/top/tb_top_pkg.sv
tests/unit/top/tiu_lane_pair_model.sv
tests/unit/top/tb_top.sv
