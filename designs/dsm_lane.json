{
  "top": "dsm_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/dsm_loop_pkg.sv",
    "rtl/lane/bit_writer.sv",
    "rtl/lane/block_scheduler.sv",
    "rtl/lane/gearbox.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/overload_control.sv",
    "rtl/lane/sub_modulator.sv",
    "rtl/lane/dsm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_tx", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dsm_lane_tb",
    "files": ["tb/dsm_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=overload +all_lanes +slow_answers",
      "+test=tail_hits",
      "+test=soft_limit +all_lanes +midstream",
      "+test=gaps +all_lanes",
      "+test=late +all_lanes",
      "+test=registers",
      "+test=queues",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=reset_all",
      "+test=reset_core +seed=2 +sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    {"name": "fakeram_256x64"},
    {"name": "fakeram7_128x64", "model": ["tb/models/fakeram7_128x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/dsm_lane/config.mk", "sdc": ["constraints/dsm_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
