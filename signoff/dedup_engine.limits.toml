# Engine partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_bytes_per_core_cycle"
min = 0.85
