{
  "top": "l2c_bank",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_apb_if.sv",
    "rtl/l2c_bank.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_compressor.sv",
    "rtl/l2c_data_array.sv",
    "rtl/l2c_decompressor.sv",
    "rtl/l2c_input_queue.sv",
    "rtl/l2c_issue.sv",
    "rtl/l2c_pipeline.sv",
    "rtl/l2c_regs.sv",
    "rtl/l2c_replace.sv",
    "rtl/l2c_rsp_queue.sv",
    "rtl/l2c_sram_256x128.sv",
    "rtl/l2c_sram_64x256.sv",
    "rtl/l2c_sync.sv",
    "rtl/l2c_tag_array.sv",
    "rtl/l2c_victim_queue.sv",
    "rtl/l2c_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "l2c_bank_tb",
    "files": [
      "tb/l2c_bank_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=split",
      "+test=evict",
      "+test=write_merge",
      "+test=snoop",
      "+test=backpressure",
      "+test=way_disable",
      "+test=registers",
      "+test=resets",
      "+test=model_cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2c_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_bytes_per_cycle",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}