../../../rtl/tiu_pkg.sv
../../../rtl/sim/ICGx1_ASAP7_75t_R.sv
../../../rtl/sim/fakeram7_128x64.sv
../../../rtl/sim/fakeram_256x64.sv
../../../rtl/tiu_clock_gate.sv
../../../rtl/tiu_sram_128x64.sv
../../../rtl/tiu_sram_256x64.sv
../../../rtl/tiu_fma_lzc.sv
../../../rtl/tiu_fma_alu.sv
../../../rtl/tiu_fma_tree.sv
../../../rtl/tiu_fma.sv
../../../rtl/tiu_bank_arbiter.sv
../../../rtl/tiu_collector.sv
../../../rtl/tiu_thread_seq.sv
../../../rtl/tiu_ibuf.sv
../../../rtl/tiu_lsu.sv
../../../rtl/tiu_lane.sv
../../../rtl/tiu_pair_mem.sv
../../../rtl/tiu_lane_pair.sv
tb_lane_pair.sv
