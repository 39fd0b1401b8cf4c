{
  "top": "rsp_top",
  "files": [
    "rtl/common/rsp_pkg.sv",
    "rtl/common/rsp_clock_gate.sv",
    "rtl/common/rsp_sram_256x64.sv",
    "rtl/common/rsp_reset_sync.sv",
    "rtl/engine/rsp_ingress_queue.sv",
    "rtl/engine/rsp_engine_issue.sv",
    "rtl/engine/rsp_state_memory.sv",
    "rtl/engine/rsp_range_unit.sv",
    "rtl/engine/rsp_engine_config.sv",
    "rtl/engine/rsp_output_queue.sv",
    "rtl/engine/rsp_engine.sv",
    "rtl/top/rsp_clock_divider.sv",
    "rtl/top/rsp_dispatch.sv",
    "rtl/top/rsp_out_arbiter.sv",
    "rtl/top/rsp_axil_regs.sv",
    "rtl/top/rsp_cfg_bridge.sv",
    "rtl/top/rsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsp_top_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "tb/rsp_ref_pkg.sv",
      "tb/rsp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=trains",
      "+test=arbiter",
      "+test=backpressure",
      "+test=config_load",
      "+test=regs",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets",
      "+test=backpressure +seed=2",
      "+test=config_load +seed=3",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "fakeram_256x64",
    "rsp_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsp_top/config.mk",
    "sdc": [
      "constraints/rsp_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
