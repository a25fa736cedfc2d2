{
  "top": "dpd_tx",
  "files": [
    "build/dpd_tx_eco/src/rtl/dpd_tx_pkg.sv",
    "build/dpd_tx_eco/src/rtl/dpd_*.sv"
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
      "build/dpd_tx_eco/src/tb/dpd_tb_arith_pkg.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_clocks.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_deframer.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_observer.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_ring_master.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_chain_check.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_adapt_ref.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_sequencer.sv",
      "build/dpd_tx_eco/src/tb/dpd_tb_invert.sv",
      "build/dpd_tx_eco/src/tb/dpd_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dpd_tx_eco/src/tests/cases"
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
      "+test=invert +cases=build/dpd_tx_eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dpd_tx_eco/src/model/dpd_tx_model.py",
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