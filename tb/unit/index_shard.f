tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/sram_256x128.sv
rtl/index_shard.sv
tb/unit/index_shard_tb.sv
