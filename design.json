{
  "top": "dpd",
  "files": [
    "rtl/dpd_sync.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_sram.v",
    "rtl/dpd_input.v",
    "rtl/dpd_linebuf.v",
    "rtl/dpd_census.v",
    "rtl/dpd_cost_lane.v",
    "rtl/dpd_cost_array.v",
    "rtl/dpd_cell_accum.v",
    "rtl/dpd_finalizer.v",
    "rtl/dpd_window_merge.v",
    "rtl/dpd_chain.v",
    "rtl/dpd_ring.v",
    "rtl/dpd_cdc.v",
    "rtl/dpd.v"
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
      "tb/dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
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
