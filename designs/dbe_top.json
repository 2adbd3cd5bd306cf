{
  "top": "dbe_top",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_tile_ray.sv",
    "rtl/dbe_tile_ray_scan.sv",
    "rtl/dbe_tile_edge_bin.sv",
    "rtl/dbe_tile_lookup.sv",
    "rtl/dbe_tile_sum.sv",
    "rtl/dbe_tile_gray.sv",
    "rtl/dbe_tile_pixel.sv",
    "rtl/dbe_tile_input.sv",
    "rtl/dbe_tile_bias_table.sv",
    "rtl/dbe_tile.sv",
    "rtl/dbe_sync.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_gated_register.sv",
    "rtl/dbe_sram_64x256.sv",
    "rtl/dbe_line_store.sv",
    "rtl/dbe_line_tags.sv",
    "rtl/dbe_stream_in.sv",
    "rtl/dbe_window.sv",
    "rtl/dbe_output.sv",
    "rtl/dbe_ring.sv",
    "rtl/dbe_ring_core.sv",
    "rtl/dbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbe_top_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/dbe_tb_ref_pkg.sv",
      "tb/dbe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_ring.hex",
      "tests/cases/model_in.hex",
      "tests/cases/model_out.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=late_ready +seed=3",
      "+test=latency +seed=4",
      "+test=flush +seed=5",
      "+test=bins +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=framing +seed=10",
      "+test=model +seed=11",
      "+test=held_ready +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbe_model.py",
  "macros": [
    "fakeram7_64x256",
    "dbe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbe_top/config.mk",
    "sdc": [
      "constraints/dbe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
