tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
rtl/dedup_pkg.sv
rtl/sram_256x128.sv
rtl/staging_writer.sv
rtl/chunk_dispatcher.sv
rtl/staging_banks.sv
rtl/staging.sv
tb/unit/staging_tb.sv
