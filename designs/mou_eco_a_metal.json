{
  "top": "mou",
  "files": [
    "build/mou_eco_a_metal/src/rtl/mou_sync.sv",
    "build/mou_eco_a_metal/src/rtl/mou_reset_sync.sv",
    "build/mou_eco_a_metal/src/rtl/mou_clock_gate.sv",
    "build/mou_eco_a_metal/src/rtl/mou_sram_256x64.sv",
    "build/mou_eco_a_metal/src/rtl/mou_regfile_32x46.sv",
    "build/mou_eco_a_metal/src/rtl/mou_alias.sv",
    "build/mou_eco_a_metal/src/rtl/mou_core_regs.sv",
    "build/mou_eco_a_metal/src/rtl/mou_apb.sv",
    "build/mou_eco_a_metal/src/rtl/mou_control.sv",
    "build/mou_eco_a_metal/src/rtl/mou_store_buffer.sv",
    "build/mou_eco_a_metal/src/rtl/mou_store_data.sv",
    "build/mou_eco_a_metal/src/rtl/mou_drain.sv",
    "build/mou_eco_a_metal/src/rtl/mou_bank_arbiter.sv",
    "build/mou_eco_a_metal/src/rtl/mou_data_array.sv",
    "build/mou_eco_a_metal/src/rtl/mou_load_pipe.sv",
    "build/mou_eco_a_metal/src/rtl/mou_fill.sv",
    "build/mou_eco_a_metal/src/rtl/mou_evict.sv",
    "build/mou_eco_a_metal/src/rtl/mou.sv"
  ],
  "inc": [],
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
      "build/mou_eco_a_metal/src/model/mou_reference.sv",
      "build/mou_eco_a_metal/src/tb/mou_tb_pkg.sv",
      "build/mou_eco_a_metal/src/tb/mou_tb.sv"
    ],
    "inc": [],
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
  "model": "build/mou_eco_a_metal/src/model/mou_reference.sv",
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
