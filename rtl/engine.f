rtl/dedup_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/sram_256x32.sv
rtl/sram_256x128.sv
rtl/ring_port.sv
rtl/config_link.sv
rtl/snapshot_link.sv
rtl/engine_ring_node.sv
rtl/gear_generator.sv
rtl/gear_tables.sv
rtl/gear_hash.sv
rtl/boundary_loop.sv
rtl/beat_queue.sv
rtl/chunker.sv
rtl/staging_writer.sv
rtl/chunk_dispatcher.sv
rtl/staging_banks.sv
rtl/staging.sv
rtl/sha256_k.sv
rtl/sha256_round.sv
rtl/sha256_schedule.sv
rtl/sha256_core.sv
rtl/lookup_slots.sv
rtl/index_shard.sv
rtl/dedup_engine.sv
