rtl/dedup_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/gear_generator.sv
rtl/gear_tables.sv
rtl/gear_hash.sv
rtl/boundary_loop.sv
rtl/beat_queue.sv
rtl/chunker.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/unit/chunker_tb.sv
