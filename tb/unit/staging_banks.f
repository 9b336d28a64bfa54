tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
rtl/dedup_pkg.sv
rtl/sram_256x128.sv
rtl/staging_banks.sv
tb/unit/staging_banks_tb.sv
