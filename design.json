{
  "top": "comp_slice",
  "files": [
    "rtl/comp_mul.v",
    "rtl/comp_lane.v",
    "rtl/comp_clock_gate.v",
    "rtl/comp_reset_sync.v",
    "rtl/comp_sram_color.v",
    "rtl/comp_sram_clip.v",
    "rtl/comp_bank_port.v",
    "rtl/comp_cmd_queue.v",
    "rtl/comp_pix_queue.v",
    "rtl/comp_stack_ctrl.v",
    "rtl/comp_bank_seq.v",
    "rtl/comp_drain.v",
    "rtl/comp_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "comp_slice_tb",
    "files": [
      "tb/comp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=modes +seed=2 +gap=20 +ready=toggle",
      "+case=overflow +seed=3 +gap=20 +ready=stall",
      "+case=review +seed=4 +gap=10 +ready=boundary",
      "+case=clip +seed=5 +gap=0 +ready=random",
      "+case=random_1 +seed=6 +gap=30 +ready=random",
      "+case=random_2 +seed=7 +gap=20 +ready=mixed",
      "+case=random_3 +seed=8 +gap=25 +ready=random +verilator+rand+reset+2",
      "+test=reset_fill +case=review +next=random_1 +seed=9 +gap=10 +ready=random",
      "+test=reset_drain +case=short +next=clip +seed=10",
      "+test=reset_long +case=modes +next=short +seed=11 +gap=10 +ready=stall",
      "+test=reset_fill +case=workload +next=overflow +seed=12 +gap=5 +ready=boundary +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/comp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/comp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}