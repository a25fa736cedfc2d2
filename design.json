{
  "top": "dpd_tx",
  "files": [
    "rtl/dpd_tx_pkg.sv",
    "rtl/dpd_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_obs",
      "period_ns": 3.76471,
      "target_ns": 3.76471
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tx_tb",
    "files": [
      "tb/dpd_tb_arith_pkg.sv",
      "tb/dpd_tb_clocks.sv",
      "tb/dpd_tb_deframer.sv",
      "tb/dpd_tb_observer.sv",
      "tb/dpd_tb_ring_master.sv",
      "tb/dpd_tb_chain_check.sv",
      "tb/dpd_tb_adapt_ref.sv",
      "tb/dpd_tb_sequencer.sv",
      "tb/dpd_tb_invert.sv",
      "tb/dpd_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rxslot",
      "+test=slots",
      "+test=resets",
      "+test=resetsweep",
      "+test=ring",
      "+test=fullscale",
      "+test=lagsearch",
      "+test=invert"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_tx_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/dpd_tx_func.sdc"
    ]
  },
  "goal": {
    "figure": "adapt_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
