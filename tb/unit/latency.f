+incdir+tb
tb/dedup_ref_pkg.sv
-f rtl/files.f
tb/unit/latency_tb.sv
