rtl/tiu_pkg.sv
rtl/tiu_sync.sv
rtl/tiu_reset_tree.sv
rtl/tiu_reg_port.sv
rtl/tiu_csr.sv
tests/unit/reg_port/tb_reg_port.sv
