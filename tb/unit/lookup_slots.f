tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/dedup_pkg.sv
rtl/lookup_slots.sv
tb/unit/lookup_slots_tb.sv
