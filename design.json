{
  "top": "ferrol_mme",
  "files": [
    "rtl/mme_sync.sv",
    "rtl/mme_reset_sync.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_sram_512x32.sv",
    "rtl/mme_sram_256x32.sv",
    "rtl/mme_async_fifo.sv",
    "rtl/mme_router_port.sv",
    "rtl/mme_config.sv",
    "rtl/mme_monitor.sv",
    "rtl/mme_link_in.sv",
    "rtl/mme_link_out.sv",
    "rtl/mme_lane.sv",
    "rtl/mme_sequencer.sv",
    "rtl/mme_transform_fwd.sv",
    "rtl/mme_transform_inv.sv",
    "rtl/mme_mechanical.sv",
    "rtl/mme_saturation.sv",
    "rtl/ferrol_mme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_rtr",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ferrol_mme_tb",
    "files": [
      "tb/ferrol_mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=memories",
      "+test=pageswitch",
      "+test=spacing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=router_reset",
      "+test=angles",
      "+test=saturation",
      "+test=steady",
      "+test=microcode",
      "+test=resetpage"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mme/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ferrol_mme.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_injection_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
