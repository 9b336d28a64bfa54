rtl/top_ring_node.sv
rtl/stream_pipe.sv
rtl/delay_pipe.sv
rtl/ingress_distributor.sv
rtl/lookup_hub.sv
rtl/descriptor_merge.sv
rtl/egress_port.sv
rtl/dedup_top.sv
