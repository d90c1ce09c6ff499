{
  "top": "nmc_bank",
  "files": [
    "build/eco/src/rtl/common/nmc_pkg.sv",
    "build/eco/src/rtl/common/nmc_ecc_pkg.sv",
    "build/eco/src/rtl/common/nmc_cdc_command.sv",
    "build/eco/src/rtl/common/nmc_clock_gate.sv",
    "build/eco/src/rtl/common/nmc_clock_mux.sv",
    "build/eco/src/rtl/common/nmc_ecc_correct.sv",
    "build/eco/src/rtl/common/nmc_ecc_encode.sv",
    "build/eco/src/rtl/common/nmc_ecc_syndrome.sv",
    "build/eco/src/rtl/common/nmc_lockup_latch.sv",
    "build/eco/src/rtl/common/nmc_march.sv",
    "build/eco/src/rtl/common/nmc_march_check.sv",
    "build/eco/src/rtl/common/nmc_march_pattern.sv",
    "build/eco/src/rtl/common/nmc_reset_sync.sv",
    "build/eco/src/rtl/common/nmc_resets.sv",
    "build/eco/src/rtl/common/nmc_ring_node.sv",
    "build/eco/src/rtl/common/nmc_sram_256x128.sv",
    "build/eco/src/rtl/common/nmc_sram_256x64.sv",
    "build/eco/src/rtl/common/nmc_sync.sv",
    "build/eco/src/rtl/bank/nmc_bank.sv",
    "build/eco/src/rtl/bank/nmc_bank_array.sv",
    "build/eco/src/rtl/bank/nmc_bank_bist.sv",
    "build/eco/src/rtl/bank/nmc_bank_correct.sv",
    "build/eco/src/rtl/bank/nmc_bank_fill.sv",
    "build/eco/src/rtl/bank/nmc_bank_registers.sv",
    "build/eco/src/rtl/bank/nmc_bank_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nmc_tb",
    "files": [
      "build/eco/src/rtl/common/nmc_sram_256x32.sv",
      "build/eco/src/rtl/top/nmc_top.sv",
      "build/eco/src/rtl/top/nmc_top_arbiter.sv",
      "build/eco/src/rtl/top/nmc_top_bist.sv",
      "build/eco/src/rtl/top/nmc_top_fill.sv",
      "build/eco/src/rtl/top/nmc_top_hash.sv",
      "build/eco/src/rtl/top/nmc_top_request.sv",
      "build/eco/src/rtl/top/nmc_top_ring.sv",
      "build/eco/src/rtl/top/nmc_top_skid.sv",
      "build/eco/src/rtl/top/nmc_top_spill.sv",
      "build/eco/src/tb/nmc_ref_model.sv",
      "build/eco/src/tb/nmc_ring_agent.sv",
      "build/eco/src/tb/nmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=fill_rate",
      "+test=latency",
      "+test=merge",
      "+test=credits",
      "+test=fill_order",
      "+test=spill",
      "+test=ecc",
      "+test=ring",
      "+test=mbist",
      "+test=reset_clk",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/nmc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nmc_bank/setup.tcl",
    "sdc": [
      "constraints/nmc_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nodes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
