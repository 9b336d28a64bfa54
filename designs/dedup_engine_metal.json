{
  "top": "dedup_engine",
  "files": [
    "build/metal/src/rtl/dedup_pkg.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/bit_sync.sv",
    "build/metal/src/rtl/sram_256x32.sv",
    "build/metal/src/rtl/sram_256x128.sv",
    "build/metal/src/rtl/ring_port.sv",
    "build/metal/src/rtl/config_link.sv",
    "build/metal/src/rtl/snapshot_link.sv",
    "build/metal/src/rtl/engine_ring_node.sv",
    "build/metal/src/rtl/gear_generator.sv",
    "build/metal/src/rtl/gear_tables.sv",
    "build/metal/src/rtl/gear_hash.sv",
    "build/metal/src/rtl/boundary_loop.sv",
    "build/metal/src/rtl/beat_queue.sv",
    "build/metal/src/rtl/chunker.sv",
    "build/metal/src/rtl/staging_writer.sv",
    "build/metal/src/rtl/chunk_dispatcher.sv",
    "build/metal/src/rtl/staging_banks.sv",
    "build/metal/src/rtl/staging.sv",
    "build/metal/src/rtl/sha256_k.sv",
    "build/metal/src/rtl/sha256_round.sv",
    "build/metal/src/rtl/sha256_schedule.sv",
    "build/metal/src/rtl/sha256_core.sv",
    "build/metal/src/rtl/lookup_slots.sv",
    "build/metal/src/rtl/index_shard.sv",
    "build/metal/src/rtl/dedup_engine.sv"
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
      "build/metal/src/rtl/top_ring_node.sv",
      "build/metal/src/rtl/stream_pipe.sv",
      "build/metal/src/rtl/delay_pipe.sv",
      "build/metal/src/rtl/ingress_distributor.sv",
      "build/metal/src/rtl/lookup_hub.sv",
      "build/metal/src/rtl/descriptor_merge.sv",
      "build/metal/src/rtl/egress_port.sv",
      "build/metal/src/rtl/dedup_top.sv",
      "build/metal/src/tb/dedup_ref_pkg.sv",
      "build/metal/src/tb/dedup_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure,forced_traffic",
      "+test=shapes",
      "+test=dedup,forced",
      "+test=ring,normal",
      "+test=core_reset,lookup_race",
      "+test=ring_reset,lookup_resets",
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
