{
  "top": "skarn_mle",
  "files": [
    "rtl/skarn_clock_gate.sv",
    "rtl/skarn_sync.sv",
    "rtl/skarn_reset_sync.sv",
    "rtl/skarn_tower_leaf.sv",
    "rtl/skarn_tower_combine.sv",
    "rtl/skarn_tower_mul.sv",
    "rtl/skarn_tile_ring.sv",
    "rtl/skarn_tile.sv",
    "rtl/skarn_sram.sv",
    "rtl/skarn_witness_buffer.sv",
    "rtl/skarn_output_buffer.sv",
    "rtl/skarn_lookup.sv",
    "rtl/skarn_weight_shifter.sv",
    "rtl/skarn_table_load.sv",
    "rtl/skarn_sequencer.sv",
    "rtl/skarn_top_ring.sv",
    "rtl/skarn_mle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skarn_mle_tb",
    "files": [
      "tb/skarn_mle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=load",
      "+test=expand",
      "+test=evaluate",
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=bubbles +seed=5",
      "+test=busy_writes",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=11",
      "+test=reset_both +seed=13",
      "+test=reset_handshake +seed=17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/skarn_model.py",
  "macros": [
    "fakeram_256x128",
    "skarn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/skarn_mle/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_expand_cycles",
    "claimed": 65536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
