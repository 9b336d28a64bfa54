tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/sha256_k.sv
rtl/sha256_schedule.sv
rtl/sha256_round.sv
rtl/sha256_core.sv
tb/unit/sha256_core_tb.sv
