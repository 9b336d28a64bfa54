tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
rtl/dedup_pkg.sv
rtl/lookup_hub.sv
rtl/descriptor_merge.sv
rtl/delay_pipe.sv
rtl/egress_port.sv
tb/unit/hub_merge_tb.sv
