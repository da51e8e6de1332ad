{
  "top": "atacamite_tiu",
  "files": [
    "rtl/tiu_pkg.sv",
    "rtl/tiu_clock_gate.sv",
    "rtl/tiu_sync.sv",
    "rtl/tiu_sram_128x64.sv",
    "rtl/tiu_sram_256x64.sv",
    "rtl/tiu_fma_lzc.sv",
    "rtl/tiu_fma_tree.sv",
    "rtl/tiu_fma_alu.sv",
    "rtl/tiu_fma.sv",
    "rtl/tiu_ibuf.sv",
    "rtl/tiu_thread_seq.sv",
    "rtl/tiu_collector.sv",
    "rtl/tiu_bank_arbiter.sv",
    "rtl/tiu_lsu.sv",
    "rtl/tiu_lane.sv",
    "rtl/tiu_pair_mem.sv",
    "rtl/tiu_lane_pair.sv",
    "rtl/tiu_reset_tree.sv",
    "rtl/tiu_intake.sv",
    "rtl/tiu_uniformity.sv",
    "rtl/tiu_scalar.sv",
    "rtl/tiu_broadcast.sv",
    "rtl/tiu_skew_tracker.sv",
    "rtl/tiu_mem_arbiter.sv",
    "rtl/tiu_reg_port.sv",
    "rtl/tiu_csr.sv",
    "rtl/atacamite_tiu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tiu_tb",
    "files": [
      "tb/tiu_tb_pkg.sv",
      "tb/tiu_tb_memory.sv",
      "tb/tiu_tb_host.sv",
      "tb/tiu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=operations",
      "+test=memory",
      "+test=long",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=murphi",
      "+test=pressure",
      "+test=banks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tiu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "tiu_lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atacamite_tiu/config.tcl",
    "sdc": [
      "constraints/atacamite_tiu/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_thread_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
