{
  "top": "dedup_top",
  "files": [
    "build/eco/src/rtl/dedup_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/bit_sync.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/ring_port.sv",
    "build/eco/src/rtl/config_link.sv",
    "build/eco/src/rtl/snapshot_link.sv",
    "build/eco/src/rtl/engine_ring_node.sv",
    "build/eco/src/rtl/gear_generator.sv",
    "build/eco/src/rtl/gear_tables.sv",
    "build/eco/src/rtl/gear_hash.sv",
    "build/eco/src/rtl/boundary_loop.sv",
    "build/eco/src/rtl/beat_queue.sv",
    "build/eco/src/rtl/chunker.sv",
    "build/eco/src/rtl/staging_writer.sv",
    "build/eco/src/rtl/chunk_dispatcher.sv",
    "build/eco/src/rtl/staging_banks.sv",
    "build/eco/src/rtl/staging.sv",
    "build/eco/src/rtl/sha256_k.sv",
    "build/eco/src/rtl/sha256_round.sv",
    "build/eco/src/rtl/sha256_schedule.sv",
    "build/eco/src/rtl/sha256_core.sv",
    "build/eco/src/rtl/lookup_slots.sv",
    "build/eco/src/rtl/index_shard.sv",
    "build/eco/src/rtl/dedup_engine.sv",
    "build/eco/src/rtl/top_ring_node.sv",
    "build/eco/src/rtl/stream_pipe.sv",
    "build/eco/src/rtl/delay_pipe.sv",
    "build/eco/src/rtl/ingress_distributor.sv",
    "build/eco/src/rtl/lookup_hub.sv",
    "build/eco/src/rtl/descriptor_merge.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/dedup_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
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
    "top": "dedup_tb",
    "files": [
      "build/eco/src/tb/dedup_ref_pkg.sv",
      "build/eco/src/tb/dedup_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=shapes",
      "+test=dedup",
      "+test=ring,normal",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=handshake_sweep",
      "+test=directed",
      "+test=staging",
      "+test=timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dedup_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "dedup_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dedup_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
