+incdir+tb
tb/dedup_ref_pkg.sv
tb/dedup_tb.sv
