{
  "top": "match_engine",
  "files": [
    "rtl/match_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dot_product.sv",
    "rtl/logit_scaler.sv",
    "rtl/weight_table.sv",
    "rtl/softmax_state.sv",
    "rtl/lane.sv",
    "rtl/match_tile.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_wrapper.sv",
    "rtl/group_walker.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_crossing.sv",
    "rtl/stream_input.sv",
    "rtl/key_buffer.sv",
    "rtl/broadcast.sv",
    "rtl/query_loader.sv",
    "rtl/state_buffer.sv",
    "rtl/state_loader.sv",
    "rtl/sequencer.sv",
    "rtl/finisher.sv",
    "rtl/stream_output.sv",
    "rtl/match_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "match_engine_tb",
    "files": [
      "tb/fakeram7_256x256.sv",
      "tb/fakeram_256x128.sv",
      "tb/match_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=stress +seed=1",
      "+test=gaps +seed=2",
      "+test=last",
      "+test=case1",
      "+test=trunc",
      "+test=reset +seed=3",
      "+test=sweep +seed=4",
      "+test=errors +seed=5",
      "+test=apb +seed=6",
      "+test=held +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/match_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "match_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/match_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
