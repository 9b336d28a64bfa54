{
  "top": "dedup_engine",
  "files": [
    "rtl/dedup_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/ring_port.sv",
    "rtl/config_link.sv",
    "rtl/snapshot_link.sv",
    "rtl/engine_ring_node.sv",
    "rtl/gear_generator.sv",
    "rtl/gear_tables.sv",
    "rtl/gear_hash.sv",
    "rtl/boundary_loop.sv",
    "rtl/beat_queue.sv",
    "rtl/chunker.sv",
    "rtl/staging_writer.sv",
    "rtl/chunk_dispatcher.sv",
    "rtl/staging_banks.sv",
    "rtl/staging.sv",
    "rtl/sha256_k.sv",
    "rtl/sha256_round.sv",
    "rtl/sha256_schedule.sv",
    "rtl/sha256_core.sv",
    "rtl/lookup_slots.sv",
    "rtl/index_shard.sv",
    "rtl/dedup_engine.sv"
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
      "rtl/top_ring_node.sv",
      "rtl/stream_pipe.sv",
      "rtl/delay_pipe.sv",
      "rtl/ingress_distributor.sv",
      "rtl/lookup_hub.sv",
      "rtl/descriptor_merge.sv",
      "rtl/egress_port.sv",
      "rtl/dedup_top.sv",
      "tb/dedup_ref_pkg.sv",
      "tb/dedup_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=shapes",
      "+test=dedup",
      "+test=ring",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dedup_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_core_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
