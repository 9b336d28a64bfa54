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

# Outline fixed at RTL freeze: the first synthesis after scan needs
# 15,210 um2 of standard cells and the 18 SRAMs 16,854 um2, so 64%
# utilization gives a core of 50,100 um2, and the die is 375.03 x 135.00 um.
[[goal]]
figure = "die_area_um2"
max = 50630
