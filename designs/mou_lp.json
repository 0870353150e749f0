{
  "top": "mou",
  "files": [
    "rtl/mou_sync.sv",
    "rtl/mou_reset_sync.sv",
    "rtl/mou_clock_gate.sv",
    "rtl/mou_sram_256x64.sv",
    "rtl/mou_regfile_32x46.sv",
    "rtl/mou_alias.sv",
    "rtl/mou_core_regs.sv",
    "rtl/mou_apb.sv",
    "rtl/mou_control.sv",
    "rtl/mou_store_buffer.sv",
    "rtl/mou_store_data.sv",
    "rtl/mou_drain.sv",
    "rtl/mou_bank_arbiter.sv",
    "rtl/mou_data_array.sv",
    "rtl/mou_load_pipe.sv",
    "rtl/mou_fill.sv",
    "rtl/mou_evict.sv",
    "rtl/mou.sv"
  ],
  "inc": [],
  "defines": {
    "MOU_LOW_POWER": 1
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mou_tb",
    "files": [
      "model/mou_reference.sv",
      "tb/mou_tb_pkg.sv",
      "tb/mou_tb.sv"
    ],
    "inc": [],
    "defines": {
      "MOU_LOW_POWER": 1
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=store_every_bundle",
      "+test=forward",
      "+test=miss",
      "+test=fill_evict",
      "+test=commit_edge",
      "+test=alias",
      "+test=apb_map",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mou_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
