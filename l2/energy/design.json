{
  "top": "drogue_rdoq",
  "files": [
    "build/l2/eco/energy/src/rtl/rdoq_pkg.sv",
    "build/l2/eco/energy/src/rtl/rdoq_reset_sync.sv",
    "build/l2/eco/energy/src/rtl/rdoq_clock_gate.sv",
    "build/l2/eco/energy/src/rtl/rdoq_level_ram.sv",
    "build/l2/eco/energy/src/rtl/rdoq_cost_ram.sv",
    "build/l2/eco/energy/src/rtl/rdoq_scan_order.sv",
    "build/l2/eco/energy/src/rtl/rdoq_packet_decoder.sv",
    "build/l2/eco/energy/src/rtl/rdoq_config.sv",
    "build/l2/eco/energy/src/rtl/rdoq_context.sv",
    "build/l2/eco/energy/src/rtl/rdoq_lane.sv",
    "build/l2/eco/energy/src/rtl/rdoq_decision.sv",
    "build/l2/eco/energy/src/rtl/rdoq_buffer_ctrl.sv",
    "build/l2/eco/energy/src/rtl/rdoq_region_bank.sv",
    "build/l2/eco/energy/src/rtl/rdoq_region_search.sv",
    "build/l2/eco/energy/src/rtl/rdoq_readout.sv",
    "build/l2/eco/energy/src/rtl/drogue_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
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
      "+test=workload +lanes=2",
      "+test=idle +lanes=2",
      "+test=c420 +lanes=2",
      "+test=random +seed=1 +lanes=2",
      "+test=c420_stall +seed=2 +lanes=2",
      "+test=config +lanes=2",
      "+test=mixed +lanes=2",
      "+test=packing +lanes=2",
      "+test=errors +lanes=2",
      "+test=extremes +lanes=2",
      "+test=region +lanes=2",
      "+test=reset +seed=3 +lanes=2"
    ]
  },
  "spec": "l2/spec.rst",
  "model": "build/l2/eco/energy/src/model/rdoq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "l2/settings.tcl",
    "sdc": [
      "constraints/drogue_rdoq_l2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "RDOQ_LANES": 2
  }
}
