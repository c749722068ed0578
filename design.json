{
  "top": "twister",
  "files": [
    "rtl/twister_pkg.sv",
    "rtl/twister_clock_gate.sv",
    "rtl/twister_sram_64x256.sv",
    "rtl/twister_sram_256x128.sv",
    "rtl/twister_reset.sv",
    "rtl/twister_skid.sv",
    "rtl/twister_fifo.sv",
    "rtl/twister_ingress.sv",
    "rtl/twister_egress.sv",
    "rtl/twister_posterior_bank.sv",
    "rtl/twister_free_list.sv",
    "rtl/twister_retire_queue.sv",
    "rtl/twister_chain.sv",
    "rtl/twister_scheduler.sv",
    "rtl/twister_rotator.sv",
    "rtl/twister_lane.sv",
    "rtl/twister_lane_group.sv",
    "rtl/twister_check_store.sv",
    "rtl/twister_datapath.sv",
    "rtl/twister.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "twister_tb",
    "files": ["tb/twister_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=offsets",
      "+test=malformed",
      "+test=restart",
      "+test=backpressure",
      "+test=reset +reset_cycles=2",
      "+test=parity",
      "+test=quota",
      "+test=short",
      "+test=short +chain_shift=1 +passes=5 +reset_cycles=1 +cuts=4",
      "+test=offsets +reset_cycles=1 +cuts=8 +anchored_cuts=16 +anchor_status=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twister_model.py",
  "macros": ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
