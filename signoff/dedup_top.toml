include = "signoff/dedup_top.limits.toml"
design = "designs/dedup_top.json"
# The top holds some 470,000 cells flat, so every tool gets three times its time.
patience = 3

[files]
synth = "build/dedup_top/synth/netlist.v"
def = "build/dedup_top/final/final.def"
gds = "build/dedup_top/final/final.gds"

# Scan shift at 100 MHz: every port, from the tester.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_engine_*.core_rst_n", "u_engine_*.ring_rst_n"]
modes = ["func"]
reason = "reset ports into the engines, each of which has its own two-flop synchronizers, judged in the engine's own run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
reason = "scan inputs of the engines' chains; scan_en is 0 in functional mode, and each chain shifts on one clock under the shift constraints"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[70]", "m_axis_tdata[71]", "m_axis_tdata[72]", "m_axis_tdata[73]", "m_axis_tdata[74]", "m_axis_tdata[75]", "m_axis_tdata[76]", "m_axis_tdata[77]", "m_axis_tdata[78]", "m_axis_tdata[79]", "m_axis_tdata[80]", "m_axis_tdata[81]", "m_axis_tdata[82]", "m_axis_tdata[83]", "m_axis_tdata[84]", "m_axis_tdata[85]", "m_axis_tdata[86]", "m_axis_tdata[87]", "m_axis_tdata[88]", "m_axis_tdata[89]", "m_axis_tdata[90]", "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[96]", "m_axis_tdata[97]", "m_axis_tdata[98]", "m_axis_tdata[99]", "m_axis_tdata[100]", "m_axis_tdata[101]", "m_axis_tdata[102]", "m_axis_tdata[103]", "m_axis_tdata[104]", "m_axis_tdata[105]", "m_axis_tdata[106]", "m_axis_tdata[107]", "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]", "m_axis_tlast"]
reason = "the descriptor fills the low 70 bits of the 128-bit egress word and the rest is zero, and every beat is a whole descriptor, so tlast is always 1"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Bump pads on the M9 straps, 50 um apart on each net, written by
# python3 flow/dedup_top/bumps.py build/dedup_top/final/final.def
[power]
sources.VDD = [["M9", 5.200, 25.000], ["M9", 5.200, 75.000], ["M9", 5.200, 125.000], ["M9", 5.200, 175.000], ["M9", 5.200, 225.000], ["M9", 5.200, 275.000], ["M9", 55.200, 25.000], ["M9", 55.200, 75.000], ["M9", 55.200, 125.000], ["M9", 55.200, 175.000], ["M9", 55.200, 225.000], ["M9", 55.200, 275.000], ["M9", 105.200, 25.000], ["M9", 105.200, 75.000], ["M9", 105.200, 125.000], ["M9", 105.200, 175.000], ["M9", 105.200, 225.000], ["M9", 105.200, 275.000], ["M9", 155.200, 25.000], ["M9", 155.200, 75.000], ["M9", 155.200, 125.000], ["M9", 155.200, 175.000], ["M9", 155.200, 225.000], ["M9", 155.200, 275.000], ["M9", 205.200, 25.000], ["M9", 205.200, 75.000], ["M9", 205.200, 125.000], ["M9", 205.200, 175.000], ["M9", 205.200, 225.000], ["M9", 205.200, 275.000], ["M9", 255.200, 25.000], ["M9", 255.200, 75.000], ["M9", 255.200, 125.000], ["M9", 255.200, 175.000], ["M9", 255.200, 225.000], ["M9", 255.200, 275.000], ["M9", 305.200, 25.000], ["M9", 305.200, 75.000], ["M9", 305.200, 125.000], ["M9", 305.200, 175.000], ["M9", 305.200, 225.000], ["M9", 305.200, 275.000], ["M9", 355.200, 25.000], ["M9", 355.200, 75.000], ["M9", 355.200, 125.000], ["M9", 355.200, 175.000], ["M9", 355.200, 225.000], ["M9", 355.200, 275.000], ["M9", 405.200, 25.000], ["M9", 405.200, 75.000], ["M9", 405.200, 125.000], ["M9", 405.200, 175.000], ["M9", 405.200, 225.000], ["M9", 405.200, 275.000], ["M9", 455.200, 25.000], ["M9", 455.200, 75.000], ["M9", 455.200, 125.000], ["M9", 455.200, 175.000], ["M9", 455.200, 225.000], ["M9", 455.200, 275.000], ["M9", 505.200, 25.000], ["M9", 505.200, 75.000], ["M9", 505.200, 125.000], ["M9", 505.200, 175.000], ["M9", 505.200, 225.000], ["M9", 505.200, 275.000], ["M9", 555.200, 25.000], ["M9", 555.200, 75.000], ["M9", 555.200, 125.000], ["M9", 555.200, 175.000], ["M9", 555.200, 225.000], ["M9", 555.200, 275.000], ["M9", 605.200, 25.000], ["M9", 605.200, 75.000], ["M9", 605.200, 125.000], ["M9", 605.200, 175.000], ["M9", 605.200, 225.000], ["M9", 605.200, 275.000], ["M9", 655.200, 25.000], ["M9", 655.200, 75.000], ["M9", 655.200, 125.000], ["M9", 655.200, 175.000], ["M9", 655.200, 225.000], ["M9", 655.200, 275.000], ["M9", 705.200, 25.000], ["M9", 705.200, 75.000], ["M9", 705.200, 125.000], ["M9", 705.200, 175.000], ["M9", 705.200, 225.000], ["M9", 705.200, 275.000], ["M9", 755.200, 25.000], ["M9", 755.200, 75.000], ["M9", 755.200, 125.000], ["M9", 755.200, 175.000], ["M9", 755.200, 225.000], ["M9", 755.200, 275.000]]
sources.VSS = [["M9", 2.000, 25.000], ["M9", 2.000, 75.000], ["M9", 2.000, 125.000], ["M9", 2.000, 175.000], ["M9", 2.000, 225.000], ["M9", 2.000, 275.000], ["M9", 52.000, 25.000], ["M9", 52.000, 75.000], ["M9", 52.000, 125.000], ["M9", 52.000, 175.000], ["M9", 52.000, 225.000], ["M9", 52.000, 275.000], ["M9", 102.000, 25.000], ["M9", 102.000, 75.000], ["M9", 102.000, 125.000], ["M9", 102.000, 175.000], ["M9", 102.000, 225.000], ["M9", 102.000, 275.000], ["M9", 152.000, 25.000], ["M9", 152.000, 75.000], ["M9", 152.000, 125.000], ["M9", 152.000, 175.000], ["M9", 152.000, 225.000], ["M9", 152.000, 275.000], ["M9", 202.000, 25.000], ["M9", 202.000, 75.000], ["M9", 202.000, 125.000], ["M9", 202.000, 175.000], ["M9", 202.000, 225.000], ["M9", 202.000, 275.000], ["M9", 252.000, 25.000], ["M9", 252.000, 75.000], ["M9", 252.000, 125.000], ["M9", 252.000, 175.000], ["M9", 252.000, 225.000], ["M9", 252.000, 275.000], ["M9", 302.000, 25.000], ["M9", 302.000, 75.000], ["M9", 302.000, 125.000], ["M9", 302.000, 175.000], ["M9", 302.000, 225.000], ["M9", 302.000, 275.000], ["M9", 352.000, 25.000], ["M9", 352.000, 75.000], ["M9", 352.000, 125.000], ["M9", 352.000, 175.000], ["M9", 352.000, 225.000], ["M9", 352.000, 275.000], ["M9", 402.000, 25.000], ["M9", 402.000, 75.000], ["M9", 402.000, 125.000], ["M9", 402.000, 175.000], ["M9", 402.000, 225.000], ["M9", 402.000, 275.000], ["M9", 452.000, 25.000], ["M9", 452.000, 75.000], ["M9", 452.000, 125.000], ["M9", 452.000, 175.000], ["M9", 452.000, 225.000], ["M9", 452.000, 275.000], ["M9", 502.000, 25.000], ["M9", 502.000, 75.000], ["M9", 502.000, 125.000], ["M9", 502.000, 175.000], ["M9", 502.000, 225.000], ["M9", 502.000, 275.000], ["M9", 552.000, 25.000], ["M9", 552.000, 75.000], ["M9", 552.000, 125.000], ["M9", 552.000, 175.000], ["M9", 552.000, 225.000], ["M9", 552.000, 275.000], ["M9", 602.000, 25.000], ["M9", 602.000, 75.000], ["M9", 602.000, 125.000], ["M9", 602.000, 175.000], ["M9", 602.000, 225.000], ["M9", 602.000, 275.000], ["M9", 652.000, 25.000], ["M9", 652.000, 75.000], ["M9", 652.000, 125.000], ["M9", 652.000, 175.000], ["M9", 652.000, 225.000], ["M9", 652.000, 275.000], ["M9", 702.000, 25.000], ["M9", 702.000, 75.000], ["M9", 702.000, 125.000], ["M9", 702.000, 175.000], ["M9", 702.000, 225.000], ["M9", 702.000, 275.000], ["M9", 752.000, 25.000], ["M9", 752.000, 75.000], ["M9", 752.000, 125.000], ["M9", 752.000, 175.000], ["M9", 752.000, 225.000], ["M9", 752.000, 275.000]]

# ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_link.ack", "u_ring_node.u_config_link.needs_config", "u_ring_node.u_config_link.req", "u_ring_node.u_snapshot_link.ack", "u_ring_node.u_snapshot_link.req"]
reason = "four-phase handshake levels and the needs_config flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_link.held_value", "u_ring_node.u_config_link.held_answer"]
to = ["u_ring_node.u_config_link.core_value", "u_ring_node.u_config_link.needs_config"]
reason = "held configuration copy, stable while req is high, taken by the core under its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot_link.held_value"]
to = ["u_ring_node.u_snapshot_link.ring_value"]
reason = "held counter snapshot, stable while ack is high, taken by the ring under its synchronized ack"
