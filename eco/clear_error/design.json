{
  "top": "drogue_rdoq",
  "files": [
    "build/eco/clear_error/src/rtl/rdoq_pkg.sv",
    "build/eco/clear_error/src/rtl/rdoq_reset_sync.sv",
    "build/eco/clear_error/src/rtl/rdoq_clock_gate.sv",
    "build/eco/clear_error/src/rtl/rdoq_level_ram.sv",
    "build/eco/clear_error/src/rtl/rdoq_cost_ram.sv",
    "build/eco/clear_error/src/rtl/rdoq_scan_order.sv",
    "build/eco/clear_error/src/rtl/rdoq_packet_decoder.sv",
    "build/eco/clear_error/src/rtl/rdoq_config.sv",
    "build/eco/clear_error/src/rtl/rdoq_context.sv",
    "build/eco/clear_error/src/rtl/rdoq_lane.sv",
    "build/eco/clear_error/src/rtl/rdoq_decision.sv",
    "build/eco/clear_error/src/rtl/rdoq_buffer_ctrl.sv",
    "build/eco/clear_error/src/rtl/rdoq_region_bank.sv",
    "build/eco/clear_error/src/rtl/rdoq_region_search.sv",
    "build/eco/clear_error/src/rtl/rdoq_readout.sv",
    "build/eco/clear_error/src/rtl/drogue_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9524,
      "target_ns": 0.9524
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lanes=4",
      "+test=idle +lanes=4",
      "+test=c420 +lanes=4",
      "+test=random +seed=1 +lanes=4",
      "+test=c420_stall +seed=2 +lanes=4",
      "+test=config +lanes=4",
      "+test=mixed +lanes=4",
      "+test=packing +lanes=4",
      "+test=errors +lanes=4",
      "+test=extremes +lanes=4",
      "+test=region +lanes=4",
      "+test=reset +seed=3 +lanes=4"
    ]
  },
  "spec": "eco/clear_error/spec.rst",
  "model": "build/eco/clear_error/src/model/rdoq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/drogue_rdoq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
