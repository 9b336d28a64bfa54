tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
rtl/dedup_pkg.sv
rtl/ingress_distributor.sv
rtl/stream_pipe.sv
tb/unit/distributor_tb.sv
