{
  "top": "bfc_top",
  "files": [
    "rtl/bfc_pkg.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_sync.sv",
    "rtl/bfc_reset_sync.sv",
    "rtl/bfc_sram_64x64.sv",
    "rtl/bfc_sram_256x64.sv",
    "rtl/bfc_stream_rx.sv",
    "rtl/bfc_config.sv",
    "rtl/bfc_ingest.sv",
    "rtl/bfc_flagger_engine.sv",
    "rtl/bfc_flagger.sv",
    "rtl/bfc_corner_turn.sv",
    "rtl/bfc_weight_store.sv",
    "rtl/bfc_feed.sv",
    "rtl/bfc_beam_sum.sv",
    "rtl/bfc_vis_norm.sv",
    "rtl/bfc_vis_fifo.sv",
    "rtl/bfc_tile_mac.sv",
    "rtl/bfc_tile_acc.sv",
    "rtl/bfc_tile_beam.sv",
    "rtl/bfc_tile.sv",
    "rtl/bfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfc_tb",
    "files": [
      "tb/bfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=reset_compute",
      "+case=reset_fabric",
      "+case=reset_compute_held_beat",
      "+case=config",
      "+case=flagging",
      "+case=framing",
      "+case=backpressure",
      "+case=arithmetic",
      "+case=reset_weights",
      "+case=reset_midtraffic",
      "+case=restart_last_sample"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bfc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfc_top.sdc"
    ]
  },
  "goal": {
    "figure": "set_interval_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
