rtl/tiu_pkg.sv
rtl/tiu_fma_tree.sv
rtl/tiu_fma_lzc.sv
rtl/tiu_fma_alu.sv
rtl/tiu_fma.sv
tests/unit/fma/tb_fma.sv
