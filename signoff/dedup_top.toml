include = "signoff/dedup_top.limits.toml"
design = "designs/dedup_top.json"

[files]
synth = "build/dedup_top/synth/netlist.v"
def = "build/dedup_top/final/final.def"
gds = "build/dedup_top/final/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dedup_engine"
lef = "build/dedup_engine/views/dedup_engine.lef"
gds = "build/dedup_engine/final/final.gds"
lib = { slow = "build/dedup_engine/views/dedup_engine_slow.lib", typical = "build/dedup_engine/views/dedup_engine_typical.lib", fast = "build/dedup_engine/views/dedup_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
