-f rtl/files.f
tb/xcheck_tb.sv
