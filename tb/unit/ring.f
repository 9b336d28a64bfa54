tb/unit/ring_tb.sv
rtl/dedup_pkg.sv
rtl/bit_sync.sv
rtl/ring_port.sv
rtl/config_link.sv
rtl/snapshot_link.sv
rtl/engine_ring_node.sv
rtl/top_ring_node.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
