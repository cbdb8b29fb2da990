{
  "top": "pzu",
  "files": [
    "rtl/pzu_reset_sync.sv",
    "rtl/pzu_clock_gate.sv",
    "rtl/pzu_tie.sv",
    "rtl/pzu_sram_128x64.sv",
    "rtl/pzu_sram_256x32.sv",
    "rtl/pzu_sram_64x256.sv",
    "rtl/pzu_sram_64x28.sv",
    "rtl/pzu_aes_sbox.sv",
    "rtl/pzu_aes_round.sv",
    "rtl/pzu_key_expand.sv",
    "rtl/pzu_gf64_hash.sv",
    "rtl/pzu_engine.sv",
    "rtl/pzu_key_chain.sv",
    "rtl/pzu_key_store.sv",
    "rtl/pzu_key_pending.sv",
    "rtl/pzu_page_table.sv",
    "rtl/pzu_sequencer.sv",
    "rtl/pzu_line_buffer.sv",
    "rtl/pzu_drain.sv",
    "rtl/pzu_axi_slave.sv",
    "rtl/pzu_regs.sv",
    "rtl/pzu_ctrl.sv",
    "rtl/pzu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pzu_tb",
    "files": [
      "tb/pzu_ref_pkg.sv",
      "tb/pzu_tb_pkg.sv",
      "tb/pzu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=keys",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=chain",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=regs",
      "+test=counters +verilator+error+limit+10",
      "+test=reset_access",
      "+test=page_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pzu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/pzu_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
