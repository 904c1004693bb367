{
  "top": "dpd",
  "files": [
    "build/dpd_frame_ends/src/rtl/dpd_sync.v",
    "build/dpd_frame_ends/src/rtl/dpd_reset_sync.v",
    "build/dpd_frame_ends/src/rtl/dpd_clock_gate.v",
    "build/dpd_frame_ends/src/rtl/dpd_sram.v",
    "build/dpd_frame_ends/src/rtl/dpd_input.v",
    "build/dpd_frame_ends/src/rtl/dpd_linebuf.v",
    "build/dpd_frame_ends/src/rtl/dpd_census.v",
    "build/dpd_frame_ends/src/rtl/dpd_cost_lane.v",
    "build/dpd_frame_ends/src/rtl/dpd_cost_array.v",
    "build/dpd_frame_ends/src/rtl/dpd_cell_accum.v",
    "build/dpd_frame_ends/src/rtl/dpd_finalizer.v",
    "build/dpd_frame_ends/src/rtl/dpd_window_merge.v",
    "build/dpd_frame_ends/src/rtl/dpd_chain.v",
    "build/dpd_frame_ends/src/rtl/dpd_ring.v",
    "build/dpd_frame_ends/src/rtl/dpd_cdc.v",
    "build/dpd_frame_ends/src/rtl/dpd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chain_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "build/dpd_frame_ends/src/tb/dpd_tb.sv"
    ],
    "inc": [
      "build/dpd_frame_ends/src/tb"
    ],
    "data": [
      "build/dpd_frame_ends/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=rect",
      "+test=ring",
      "+test=reset",
      "+test=sweep",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors",
      "+test=overflow",
      "+test=width",
      "+test=meet",
      "+test=close_aborts"
    ],
    "defines": [
      "CASE_ROOT=\"build/dpd_frame_ends/src/tests/cases/\""
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dpd_frame_ends/src/model/dpd_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
