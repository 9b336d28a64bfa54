# Written by scripts/eco_config.py from signoff/dedup_engine_eco.toml and eco/metal/dedup_engine_metal.toml; do not edit.
include = "signoff/dedup_engine.limits.toml"
name = "dedup_engine-metal"
design = "designs/dedup_engine_metal.json"

[files]
synth = "build/dedup_engine_metal/synth/netlist.v"
def = "build/dedup_engine_metal/final/final.def"
gds = "build/dedup_engine_metal/final/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/metal/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/metal/src/tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dedup_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_engine.shift.sdc"]

# Port budgets: the top's side of every core-domain engine port gets 40% of
# the period (271 ps), since every engine port is driven from or sampled by
# a register inside the engine.
[[timing.port]]
name = "strm_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lreq_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lrsp_*"
modes = ["func"]
input_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "srsp_*"
modes = ["func"]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# engine_id is tied at the top, so its budget is never used there; it is
# kept small for the ring node's crossing bound.
[[timing.port]]
name = "engine_id*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz: the chains to the top's scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Every other port.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# resets and static inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["engine_id"]
reason = "tied at the top"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_link.ack", "u_ring_node.u_config_link.needs_config", "u_ring_node.u_config_link.req", "u_ring_node.u_snapshot_link.ack", "u_ring_node.u_snapshot_link.req"]
reason = "four-phase handshake levels and the needs_config flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_link.held_value", "u_ring_node.u_config_link.held_answer", "spare_ring_node_0_SDFHx1_1"]
to = ["u_ring_node.u_config_link.core_value", "u_ring_node.u_config_link.needs_config", "spare_index_shard_1_SDFHx1_0"]
reason = "held configuration copy, stable while req is high, taken by the core under its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot_link.held_value"]
to = ["u_ring_node.u_snapshot_link.ring_value"]
reason = "held counter snapshot, stable while ack is high, taken by the ring under its synchronized ack"

[[allow]]
what = "unread_input"
names = ["test_mode", "lrsp_slot[3]"]
reason = "test_mode belongs to the partition's test interface and selects nothing here, since scan shift needs no reset; a slot number needs three bits with eight cores, and the port keeps four"

# The metal fix starts from the 1.1 ECO engine's final database and changes
# wires only: the same cells in the same places, and the same ports, pin
# shapes, pin order and outline.
[frozen]
start = "build/dedup_engine_eco/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the forced miss is a metal-only fix on spare cells of the ECO engine, whose base layers the chip keeps"

# Normalized chunking narrows the chunk-length spread: the standard
# deviation with NORMAL 640, MASK2 7 bits and MASK 11 bits, over that of
# the default mask alone, on the same data (the bench's ring run).
[[goal]]
figure = "bench_normal_spread_ratio"
max = 0.6
