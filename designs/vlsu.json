{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_tile.sv",
    "rtl/vlsu_tile_commands.sv",
    "rtl/vlsu_tile_hash.sv",
    "rtl/vlsu_tile_index_fifo.sv",
    "rtl/vlsu_tile_lane.sv",
    "rtl/vlsu_tile_ring.sv",
    "rtl/vlsu_tile_window.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_reset_sync.sv",
    "rtl/vlsu_index_ram.sv",
    "rtl/vlsu_track_ram.sv",
    "rtl/vlsu_front_command_queue.sv",
    "rtl/vlsu_front_dispatch.sv",
    "rtl/vlsu_front_index.sv",
    "rtl/vlsu_front_reset.sv",
    "rtl/vlsu_front_ring.sv",
    "rtl/vlsu_front_skid.sv",
    "rtl/vlsu_front_spine.sv",
    "rtl/vlsu_channel_arbiter.sv",
    "rtl/vlsu_channel_crossbar.sv",
    "rtl/vlsu_channel_port.sv",
    "rtl/vlsu_channel_staging.sv",
    "rtl/vlsu_channel_tags.sv",
    "rtl/vlsu_channels.sv",
    "rtl/vlsu_completion_pipe.sv",
    "rtl/vlsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_model.sv",
      "tb/vlsu_channel_model.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=unit_stride",
      "+test=gather",
      "+test=narrow_unaligned",
      "+test=strided_scatter",
      "+test=credits_tags",
      "+test=index_stream",
      "+test=store_order",
      "+test=ring_update",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/vlsu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "vlsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vlsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_stride_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
