{
  "top": "rsp_engine",
  "files": [
    "rtl/common/rsp_pkg.sv",
    "rtl/common/rsp_clock_gate.sv",
    "rtl/common/rsp_sram_256x64.sv",
    "rtl/engine/rsp_ingress_queue.sv",
    "rtl/engine/rsp_engine_issue.sv",
    "rtl/engine/rsp_state_memory.sv",
    "rtl/engine/rsp_range_unit.sv",
    "rtl/engine/rsp_engine_config.sv",
    "rtl/engine/rsp_output_queue.sv",
    "rtl/engine/rsp_engine.sv"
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
    "sync": true
  },
  "bench": {
    "top": "rsp_engine_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "tb/rsp_ref_pkg.sv",
      "tb/rsp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine_vectors.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=vectors",
      "+test=spacing",
      "+test=edges",
      "+test=config_load",
      "+test=rewrite",
      "+test=backpressure",
      "+test=reset",
      "+test=workload",
      "+test=counters",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsp_engine/config.mk",
    "sdc": [
      "constraints/rsp_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
