# Written by scripts/eco_config.py from signoff/dedup_top_eco.toml; do not edit.
include = "signoff/dedup_top.limits.toml"
name = "dedup_top-metal"
design = "designs/dedup_top_metal.json"
# The top holds some 470,000 cells flat, so every tool gets three times its time.
patience = 3

[files]
synth = "build/dedup_top/synth/netlist.v"
def = "build/dedup_top_metal/final/final.def"
gds = "build/dedup_top_metal/final/final.gds"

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
model = ["build/metal/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/metal/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dedup_engine"
lef = "build/dedup_engine_metal/views/dedup_engine.lef"
gds = "build/dedup_engine_metal/final/final.gds"
report = "build/signoff/dedup_engine_metal/report.json"
lib = { slow = "build/dedup_engine_metal/views/dedup_engine_slow.lib", typical = "build/dedup_engine_metal/views/dedup_engine_typical.lib", fast = "build/dedup_engine_metal/views/dedup_engine_fast.lib" }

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

# Bump pads of 16 um on the M9 straps, 50 um apart on each net, each fed at
# every strap of its net under it; written by
# python3 flow/dedup_top/bumps.py build/dedup_top/final/final.def
[power]
sources.VDD = [["M9", 10.640, 19.000], ["M9", 10.640, 25.000], ["M9", 10.640, 31.000], ["M9", 17.040, 19.000], ["M9", 17.040, 25.000], ["M9", 17.040, 31.000], ["M9", 10.640, 69.000], ["M9", 10.640, 75.000], ["M9", 10.640, 81.000], ["M9", 17.040, 69.000], ["M9", 17.040, 75.000], ["M9", 17.040, 81.000], ["M9", 10.640, 119.000], ["M9", 10.640, 125.000], ["M9", 10.640, 131.000], ["M9", 17.040, 119.000], ["M9", 17.040, 125.000], ["M9", 17.040, 131.000], ["M9", 10.640, 169.000], ["M9", 10.640, 175.000], ["M9", 10.640, 181.000], ["M9", 17.040, 169.000], ["M9", 17.040, 175.000], ["M9", 17.040, 181.000], ["M9", 10.640, 219.000], ["M9", 10.640, 225.000], ["M9", 10.640, 231.000], ["M9", 17.040, 219.000], ["M9", 17.040, 225.000], ["M9", 17.040, 231.000], ["M9", 10.640, 269.000], ["M9", 10.640, 275.000], ["M9", 10.640, 281.000], ["M9", 17.040, 269.000], ["M9", 17.040, 275.000], ["M9", 17.040, 281.000], ["M9", 55.440, 19.000], ["M9", 55.440, 25.000], ["M9", 55.440, 31.000], ["M9", 61.840, 19.000], ["M9", 61.840, 25.000], ["M9", 61.840, 31.000], ["M9", 68.240, 19.000], ["M9", 68.240, 25.000], ["M9", 68.240, 31.000], ["M9", 55.440, 69.000], ["M9", 55.440, 75.000], ["M9", 55.440, 81.000], ["M9", 61.840, 69.000], ["M9", 61.840, 75.000], ["M9", 61.840, 81.000], ["M9", 68.240, 69.000], ["M9", 68.240, 75.000], ["M9", 68.240, 81.000], ["M9", 55.440, 119.000], ["M9", 55.440, 125.000], ["M9", 55.440, 131.000], ["M9", 61.840, 119.000], ["M9", 61.840, 125.000], ["M9", 61.840, 131.000], ["M9", 68.240, 119.000], ["M9", 68.240, 125.000], ["M9", 68.240, 131.000], ["M9", 55.440, 169.000], ["M9", 55.440, 175.000], ["M9", 55.440, 181.000], ["M9", 61.840, 169.000], ["M9", 61.840, 175.000], ["M9", 61.840, 181.000], ["M9", 68.240, 169.000], ["M9", 68.240, 175.000], ["M9", 68.240, 181.000], ["M9", 55.440, 219.000], ["M9", 55.440, 225.000], ["M9", 55.440, 231.000], ["M9", 61.840, 219.000], ["M9", 61.840, 225.000], ["M9", 61.840, 231.000], ["M9", 68.240, 219.000], ["M9", 68.240, 225.000], ["M9", 68.240, 231.000], ["M9", 55.440, 269.000], ["M9", 55.440, 275.000], ["M9", 55.440, 281.000], ["M9", 61.840, 269.000], ["M9", 61.840, 275.000], ["M9", 61.840, 281.000], ["M9", 68.240, 269.000], ["M9", 68.240, 275.000], ["M9", 68.240, 281.000], ["M9", 106.640, 19.000], ["M9", 106.640, 25.000], ["M9", 106.640, 31.000], ["M9", 113.040, 19.000], ["M9", 113.040, 25.000], ["M9", 113.040, 31.000], ["M9", 119.440, 19.000], ["M9", 119.440, 25.000], ["M9", 119.440, 31.000], ["M9", 106.640, 69.000], ["M9", 106.640, 75.000], ["M9", 106.640, 81.000], ["M9", 113.040, 69.000], ["M9", 113.040, 75.000], ["M9", 113.040, 81.000], ["M9", 119.440, 69.000], ["M9", 119.440, 75.000], ["M9", 119.440, 81.000], ["M9", 106.640, 119.000], ["M9", 106.640, 125.000], ["M9", 106.640, 131.000], ["M9", 113.040, 119.000], ["M9", 113.040, 125.000], ["M9", 113.040, 131.000], ["M9", 119.440, 119.000], ["M9", 119.440, 125.000], ["M9", 119.440, 131.000], ["M9", 106.640, 169.000], ["M9", 106.640, 175.000], ["M9", 106.640, 181.000], ["M9", 113.040, 169.000], ["M9", 113.040, 175.000], ["M9", 113.040, 181.000], ["M9", 119.440, 169.000], ["M9", 119.440, 175.000], ["M9", 119.440, 181.000], ["M9", 106.640, 219.000], ["M9", 106.640, 225.000], ["M9", 106.640, 231.000], ["M9", 113.040, 219.000], ["M9", 113.040, 225.000], ["M9", 113.040, 231.000], ["M9", 119.440, 219.000], ["M9", 119.440, 225.000], ["M9", 119.440, 231.000], ["M9", 106.640, 269.000], ["M9", 106.640, 275.000], ["M9", 106.640, 281.000], ["M9", 113.040, 269.000], ["M9", 113.040, 275.000], ["M9", 113.040, 281.000], ["M9", 119.440, 269.000], ["M9", 119.440, 275.000], ["M9", 119.440, 281.000], ["M9", 157.840, 19.000], ["M9", 157.840, 25.000], ["M9", 157.840, 31.000], ["M9", 164.240, 19.000], ["M9", 164.240, 25.000], ["M9", 164.240, 31.000], ["M9", 157.840, 69.000], ["M9", 157.840, 75.000], ["M9", 157.840, 81.000], ["M9", 164.240, 69.000], ["M9", 164.240, 75.000], ["M9", 164.240, 81.000], ["M9", 157.840, 119.000], ["M9", 157.840, 125.000], ["M9", 157.840, 131.000], ["M9", 164.240, 119.000], ["M9", 164.240, 125.000], ["M9", 164.240, 131.000], ["M9", 157.840, 169.000], ["M9", 157.840, 175.000], ["M9", 157.840, 181.000], ["M9", 164.240, 169.000], ["M9", 164.240, 175.000], ["M9", 164.240, 181.000], ["M9", 157.840, 219.000], ["M9", 157.840, 225.000], ["M9", 157.840, 231.000], ["M9", 164.240, 219.000], ["M9", 164.240, 225.000], ["M9", 164.240, 231.000], ["M9", 157.840, 269.000], ["M9", 157.840, 275.000], ["M9", 157.840, 281.000], ["M9", 164.240, 269.000], ["M9", 164.240, 275.000], ["M9", 164.240, 281.000], ["M9", 209.040, 19.000], ["M9", 209.040, 25.000], ["M9", 209.040, 31.000], ["M9", 215.440, 19.000], ["M9", 215.440, 25.000], ["M9", 215.440, 31.000], ["M9", 209.040, 69.000], ["M9", 209.040, 75.000], ["M9", 209.040, 81.000], ["M9", 215.440, 69.000], ["M9", 215.440, 75.000], ["M9", 215.440, 81.000], ["M9", 209.040, 119.000], ["M9", 209.040, 125.000], ["M9", 209.040, 131.000], ["M9", 215.440, 119.000], ["M9", 215.440, 125.000], ["M9", 215.440, 131.000], ["M9", 209.040, 169.000], ["M9", 209.040, 175.000], ["M9", 209.040, 181.000], ["M9", 215.440, 169.000], ["M9", 215.440, 175.000], ["M9", 215.440, 181.000], ["M9", 209.040, 219.000], ["M9", 209.040, 225.000], ["M9", 209.040, 231.000], ["M9", 215.440, 219.000], ["M9", 215.440, 225.000], ["M9", 215.440, 231.000], ["M9", 209.040, 269.000], ["M9", 209.040, 275.000], ["M9", 209.040, 281.000], ["M9", 215.440, 269.000], ["M9", 215.440, 275.000], ["M9", 215.440, 281.000], ["M9", 260.240, 19.000], ["M9", 260.240, 25.000], ["M9", 260.240, 31.000], ["M9", 266.640, 19.000], ["M9", 266.640, 25.000], ["M9", 266.640, 31.000], ["M9", 260.240, 69.000], ["M9", 260.240, 75.000], ["M9", 260.240, 81.000], ["M9", 266.640, 69.000], ["M9", 266.640, 75.000], ["M9", 266.640, 81.000], ["M9", 260.240, 119.000], ["M9", 260.240, 125.000], ["M9", 260.240, 131.000], ["M9", 266.640, 119.000], ["M9", 266.640, 125.000], ["M9", 266.640, 131.000], ["M9", 260.240, 169.000], ["M9", 260.240, 175.000], ["M9", 260.240, 181.000], ["M9", 266.640, 169.000], ["M9", 266.640, 175.000], ["M9", 266.640, 181.000], ["M9", 260.240, 219.000], ["M9", 260.240, 225.000], ["M9", 260.240, 231.000], ["M9", 266.640, 219.000], ["M9", 266.640, 225.000], ["M9", 266.640, 231.000], ["M9", 260.240, 269.000], ["M9", 260.240, 275.000], ["M9", 260.240, 281.000], ["M9", 266.640, 269.000], ["M9", 266.640, 275.000], ["M9", 266.640, 281.000], ["M9", 305.040, 19.000], ["M9", 305.040, 25.000], ["M9", 305.040, 31.000], ["M9", 311.440, 19.000], ["M9", 311.440, 25.000], ["M9", 311.440, 31.000], ["M9", 317.840, 19.000], ["M9", 317.840, 25.000], ["M9", 317.840, 31.000], ["M9", 305.040, 69.000], ["M9", 305.040, 75.000], ["M9", 305.040, 81.000], ["M9", 311.440, 69.000], ["M9", 311.440, 75.000], ["M9", 311.440, 81.000], ["M9", 317.840, 69.000], ["M9", 317.840, 75.000], ["M9", 317.840, 81.000], ["M9", 305.040, 119.000], ["M9", 305.040, 125.000], ["M9", 305.040, 131.000], ["M9", 311.440, 119.000], ["M9", 311.440, 125.000], ["M9", 311.440, 131.000], ["M9", 317.840, 119.000], ["M9", 317.840, 125.000], ["M9", 317.840, 131.000], ["M9", 305.040, 169.000], ["M9", 305.040, 175.000], ["M9", 305.040, 181.000], ["M9", 311.440, 169.000], ["M9", 311.440, 175.000], ["M9", 311.440, 181.000], ["M9", 317.840, 169.000], ["M9", 317.840, 175.000], ["M9", 317.840, 181.000], ["M9", 305.040, 219.000], ["M9", 305.040, 225.000], ["M9", 305.040, 231.000], ["M9", 311.440, 219.000], ["M9", 311.440, 225.000], ["M9", 311.440, 231.000], ["M9", 317.840, 219.000], ["M9", 317.840, 225.000], ["M9", 317.840, 231.000], ["M9", 305.040, 269.000], ["M9", 305.040, 275.000], ["M9", 305.040, 281.000], ["M9", 311.440, 269.000], ["M9", 311.440, 275.000], ["M9", 311.440, 281.000], ["M9", 317.840, 269.000], ["M9", 317.840, 275.000], ["M9", 317.840, 281.000], ["M9", 356.240, 19.000], ["M9", 356.240, 25.000], ["M9", 356.240, 31.000], ["M9", 362.640, 19.000], ["M9", 362.640, 25.000], ["M9", 362.640, 31.000], ["M9", 369.040, 19.000], ["M9", 369.040, 25.000], ["M9", 369.040, 31.000], ["M9", 356.240, 69.000], ["M9", 356.240, 75.000], ["M9", 356.240, 81.000], ["M9", 362.640, 69.000], ["M9", 362.640, 75.000], ["M9", 362.640, 81.000], ["M9", 369.040, 69.000], ["M9", 369.040, 75.000], ["M9", 369.040, 81.000], ["M9", 356.240, 119.000], ["M9", 356.240, 125.000], ["M9", 356.240, 131.000], ["M9", 362.640, 119.000], ["M9", 362.640, 125.000], ["M9", 362.640, 131.000], ["M9", 369.040, 119.000], ["M9", 369.040, 125.000], ["M9", 369.040, 131.000], ["M9", 356.240, 169.000], ["M9", 356.240, 175.000], ["M9", 356.240, 181.000], ["M9", 362.640, 169.000], ["M9", 362.640, 175.000], ["M9", 362.640, 181.000], ["M9", 369.040, 169.000], ["M9", 369.040, 175.000], ["M9", 369.040, 181.000], ["M9", 356.240, 219.000], ["M9", 356.240, 225.000], ["M9", 356.240, 231.000], ["M9", 362.640, 219.000], ["M9", 362.640, 225.000], ["M9", 362.640, 231.000], ["M9", 369.040, 219.000], ["M9", 369.040, 225.000], ["M9", 369.040, 231.000], ["M9", 356.240, 269.000], ["M9", 356.240, 275.000], ["M9", 356.240, 281.000], ["M9", 362.640, 269.000], ["M9", 362.640, 275.000], ["M9", 362.640, 281.000], ["M9", 369.040, 269.000], ["M9", 369.040, 275.000], ["M9", 369.040, 281.000], ["M9", 407.440, 19.000], ["M9", 407.440, 25.000], ["M9", 407.440, 31.000], ["M9", 413.840, 19.000], ["M9", 413.840, 25.000], ["M9", 413.840, 31.000], ["M9", 420.240, 19.000], ["M9", 420.240, 25.000], ["M9", 420.240, 31.000], ["M9", 407.440, 69.000], ["M9", 407.440, 75.000], ["M9", 407.440, 81.000], ["M9", 413.840, 69.000], ["M9", 413.840, 75.000], ["M9", 413.840, 81.000], ["M9", 420.240, 69.000], ["M9", 420.240, 75.000], ["M9", 420.240, 81.000], ["M9", 407.440, 119.000], ["M9", 407.440, 125.000], ["M9", 407.440, 131.000], ["M9", 413.840, 119.000], ["M9", 413.840, 125.000], ["M9", 413.840, 131.000], ["M9", 420.240, 119.000], ["M9", 420.240, 125.000], ["M9", 420.240, 131.000], ["M9", 407.440, 169.000], ["M9", 407.440, 175.000], ["M9", 407.440, 181.000], ["M9", 413.840, 169.000], ["M9", 413.840, 175.000], ["M9", 413.840, 181.000], ["M9", 420.240, 169.000], ["M9", 420.240, 175.000], ["M9", 420.240, 181.000], ["M9", 407.440, 219.000], ["M9", 407.440, 225.000], ["M9", 407.440, 231.000], ["M9", 413.840, 219.000], ["M9", 413.840, 225.000], ["M9", 413.840, 231.000], ["M9", 420.240, 219.000], ["M9", 420.240, 225.000], ["M9", 420.240, 231.000], ["M9", 407.440, 269.000], ["M9", 407.440, 275.000], ["M9", 407.440, 281.000], ["M9", 413.840, 269.000], ["M9", 413.840, 275.000], ["M9", 413.840, 281.000], ["M9", 420.240, 269.000], ["M9", 420.240, 275.000], ["M9", 420.240, 281.000], ["M9", 458.640, 19.000], ["M9", 458.640, 25.000], ["M9", 458.640, 31.000], ["M9", 465.040, 19.000], ["M9", 465.040, 25.000], ["M9", 465.040, 31.000], ["M9", 458.640, 69.000], ["M9", 458.640, 75.000], ["M9", 458.640, 81.000], ["M9", 465.040, 69.000], ["M9", 465.040, 75.000], ["M9", 465.040, 81.000], ["M9", 458.640, 119.000], ["M9", 458.640, 125.000], ["M9", 458.640, 131.000], ["M9", 465.040, 119.000], ["M9", 465.040, 125.000], ["M9", 465.040, 131.000], ["M9", 458.640, 169.000], ["M9", 458.640, 175.000], ["M9", 458.640, 181.000], ["M9", 465.040, 169.000], ["M9", 465.040, 175.000], ["M9", 465.040, 181.000], ["M9", 458.640, 219.000], ["M9", 458.640, 225.000], ["M9", 458.640, 231.000], ["M9", 465.040, 219.000], ["M9", 465.040, 225.000], ["M9", 465.040, 231.000], ["M9", 458.640, 269.000], ["M9", 458.640, 275.000], ["M9", 458.640, 281.000], ["M9", 465.040, 269.000], ["M9", 465.040, 275.000], ["M9", 465.040, 281.000], ["M9", 509.840, 19.000], ["M9", 509.840, 25.000], ["M9", 509.840, 31.000], ["M9", 516.240, 19.000], ["M9", 516.240, 25.000], ["M9", 516.240, 31.000], ["M9", 509.840, 69.000], ["M9", 509.840, 75.000], ["M9", 509.840, 81.000], ["M9", 516.240, 69.000], ["M9", 516.240, 75.000], ["M9", 516.240, 81.000], ["M9", 509.840, 119.000], ["M9", 509.840, 125.000], ["M9", 509.840, 131.000], ["M9", 516.240, 119.000], ["M9", 516.240, 125.000], ["M9", 516.240, 131.000], ["M9", 509.840, 169.000], ["M9", 509.840, 175.000], ["M9", 509.840, 181.000], ["M9", 516.240, 169.000], ["M9", 516.240, 175.000], ["M9", 516.240, 181.000], ["M9", 509.840, 219.000], ["M9", 509.840, 225.000], ["M9", 509.840, 231.000], ["M9", 516.240, 219.000], ["M9", 516.240, 225.000], ["M9", 516.240, 231.000], ["M9", 509.840, 269.000], ["M9", 509.840, 275.000], ["M9", 509.840, 281.000], ["M9", 516.240, 269.000], ["M9", 516.240, 275.000], ["M9", 516.240, 281.000], ["M9", 554.640, 19.000], ["M9", 554.640, 25.000], ["M9", 554.640, 31.000], ["M9", 561.040, 19.000], ["M9", 561.040, 25.000], ["M9", 561.040, 31.000], ["M9", 567.440, 19.000], ["M9", 567.440, 25.000], ["M9", 567.440, 31.000], ["M9", 554.640, 69.000], ["M9", 554.640, 75.000], ["M9", 554.640, 81.000], ["M9", 561.040, 69.000], ["M9", 561.040, 75.000], ["M9", 561.040, 81.000], ["M9", 567.440, 69.000], ["M9", 567.440, 75.000], ["M9", 567.440, 81.000], ["M9", 554.640, 119.000], ["M9", 554.640, 125.000], ["M9", 554.640, 131.000], ["M9", 561.040, 119.000], ["M9", 561.040, 125.000], ["M9", 561.040, 131.000], ["M9", 567.440, 119.000], ["M9", 567.440, 125.000], ["M9", 567.440, 131.000], ["M9", 554.640, 169.000], ["M9", 554.640, 175.000], ["M9", 554.640, 181.000], ["M9", 561.040, 169.000], ["M9", 561.040, 175.000], ["M9", 561.040, 181.000], ["M9", 567.440, 169.000], ["M9", 567.440, 175.000], ["M9", 567.440, 181.000], ["M9", 554.640, 219.000], ["M9", 554.640, 225.000], ["M9", 554.640, 231.000], ["M9", 561.040, 219.000], ["M9", 561.040, 225.000], ["M9", 561.040, 231.000], ["M9", 567.440, 219.000], ["M9", 567.440, 225.000], ["M9", 567.440, 231.000], ["M9", 554.640, 269.000], ["M9", 554.640, 275.000], ["M9", 554.640, 281.000], ["M9", 561.040, 269.000], ["M9", 561.040, 275.000], ["M9", 561.040, 281.000], ["M9", 567.440, 269.000], ["M9", 567.440, 275.000], ["M9", 567.440, 281.000], ["M9", 605.840, 19.000], ["M9", 605.840, 25.000], ["M9", 605.840, 31.000], ["M9", 612.240, 19.000], ["M9", 612.240, 25.000], ["M9", 612.240, 31.000], ["M9", 618.640, 19.000], ["M9", 618.640, 25.000], ["M9", 618.640, 31.000], ["M9", 605.840, 69.000], ["M9", 605.840, 75.000], ["M9", 605.840, 81.000], ["M9", 612.240, 69.000], ["M9", 612.240, 75.000], ["M9", 612.240, 81.000], ["M9", 618.640, 69.000], ["M9", 618.640, 75.000], ["M9", 618.640, 81.000], ["M9", 605.840, 119.000], ["M9", 605.840, 125.000], ["M9", 605.840, 131.000], ["M9", 612.240, 119.000], ["M9", 612.240, 125.000], ["M9", 612.240, 131.000], ["M9", 618.640, 119.000], ["M9", 618.640, 125.000], ["M9", 618.640, 131.000], ["M9", 605.840, 169.000], ["M9", 605.840, 175.000], ["M9", 605.840, 181.000], ["M9", 612.240, 169.000], ["M9", 612.240, 175.000], ["M9", 612.240, 181.000], ["M9", 618.640, 169.000], ["M9", 618.640, 175.000], ["M9", 618.640, 181.000], ["M9", 605.840, 219.000], ["M9", 605.840, 225.000], ["M9", 605.840, 231.000], ["M9", 612.240, 219.000], ["M9", 612.240, 225.000], ["M9", 612.240, 231.000], ["M9", 618.640, 219.000], ["M9", 618.640, 225.000], ["M9", 618.640, 231.000], ["M9", 605.840, 269.000], ["M9", 605.840, 275.000], ["M9", 605.840, 281.000], ["M9", 612.240, 269.000], ["M9", 612.240, 275.000], ["M9", 612.240, 281.000], ["M9", 618.640, 269.000], ["M9", 618.640, 275.000], ["M9", 618.640, 281.000], ["M9", 657.040, 19.000], ["M9", 657.040, 25.000], ["M9", 657.040, 31.000], ["M9", 663.440, 19.000], ["M9", 663.440, 25.000], ["M9", 663.440, 31.000], ["M9", 669.840, 19.000], ["M9", 669.840, 25.000], ["M9", 669.840, 31.000], ["M9", 657.040, 69.000], ["M9", 657.040, 75.000], ["M9", 657.040, 81.000], ["M9", 663.440, 69.000], ["M9", 663.440, 75.000], ["M9", 663.440, 81.000], ["M9", 669.840, 69.000], ["M9", 669.840, 75.000], ["M9", 669.840, 81.000], ["M9", 657.040, 119.000], ["M9", 657.040, 125.000], ["M9", 657.040, 131.000], ["M9", 663.440, 119.000], ["M9", 663.440, 125.000], ["M9", 663.440, 131.000], ["M9", 669.840, 119.000], ["M9", 669.840, 125.000], ["M9", 669.840, 131.000], ["M9", 657.040, 169.000], ["M9", 657.040, 175.000], ["M9", 657.040, 181.000], ["M9", 663.440, 169.000], ["M9", 663.440, 175.000], ["M9", 663.440, 181.000], ["M9", 669.840, 169.000], ["M9", 669.840, 175.000], ["M9", 669.840, 181.000], ["M9", 657.040, 219.000], ["M9", 657.040, 225.000], ["M9", 657.040, 231.000], ["M9", 663.440, 219.000], ["M9", 663.440, 225.000], ["M9", 663.440, 231.000], ["M9", 669.840, 219.000], ["M9", 669.840, 225.000], ["M9", 669.840, 231.000], ["M9", 657.040, 269.000], ["M9", 657.040, 275.000], ["M9", 657.040, 281.000], ["M9", 663.440, 269.000], ["M9", 663.440, 275.000], ["M9", 663.440, 281.000], ["M9", 669.840, 269.000], ["M9", 669.840, 275.000], ["M9", 669.840, 281.000], ["M9", 708.240, 19.000], ["M9", 708.240, 25.000], ["M9", 708.240, 31.000], ["M9", 714.640, 19.000], ["M9", 714.640, 25.000], ["M9", 714.640, 31.000], ["M9", 708.240, 69.000], ["M9", 708.240, 75.000], ["M9", 708.240, 81.000], ["M9", 714.640, 69.000], ["M9", 714.640, 75.000], ["M9", 714.640, 81.000], ["M9", 708.240, 119.000], ["M9", 708.240, 125.000], ["M9", 708.240, 131.000], ["M9", 714.640, 119.000], ["M9", 714.640, 125.000], ["M9", 714.640, 131.000], ["M9", 708.240, 169.000], ["M9", 708.240, 175.000], ["M9", 708.240, 181.000], ["M9", 714.640, 169.000], ["M9", 714.640, 175.000], ["M9", 714.640, 181.000], ["M9", 708.240, 219.000], ["M9", 708.240, 225.000], ["M9", 708.240, 231.000], ["M9", 714.640, 219.000], ["M9", 714.640, 225.000], ["M9", 714.640, 231.000], ["M9", 708.240, 269.000], ["M9", 708.240, 275.000], ["M9", 708.240, 281.000], ["M9", 714.640, 269.000], ["M9", 714.640, 275.000], ["M9", 714.640, 281.000], ["M9", 759.440, 19.000], ["M9", 759.440, 25.000], ["M9", 759.440, 31.000], ["M9", 765.840, 19.000], ["M9", 765.840, 25.000], ["M9", 765.840, 31.000], ["M9", 759.440, 69.000], ["M9", 759.440, 75.000], ["M9", 759.440, 81.000], ["M9", 765.840, 69.000], ["M9", 765.840, 75.000], ["M9", 765.840, 81.000], ["M9", 759.440, 119.000], ["M9", 759.440, 125.000], ["M9", 759.440, 131.000], ["M9", 765.840, 119.000], ["M9", 765.840, 125.000], ["M9", 765.840, 131.000], ["M9", 759.440, 169.000], ["M9", 759.440, 175.000], ["M9", 759.440, 181.000], ["M9", 765.840, 169.000], ["M9", 765.840, 175.000], ["M9", 765.840, 181.000], ["M9", 759.440, 219.000], ["M9", 759.440, 225.000], ["M9", 759.440, 231.000], ["M9", 765.840, 219.000], ["M9", 765.840, 225.000], ["M9", 765.840, 231.000], ["M9", 759.440, 269.000], ["M9", 759.440, 275.000], ["M9", 759.440, 281.000], ["M9", 765.840, 269.000], ["M9", 765.840, 275.000], ["M9", 765.840, 281.000]]
sources.VSS = [["M9", 33.040, 19.000], ["M9", 33.040, 25.000], ["M9", 33.040, 31.000], ["M9", 39.440, 19.000], ["M9", 39.440, 25.000], ["M9", 39.440, 31.000], ["M9", 33.040, 69.000], ["M9", 33.040, 75.000], ["M9", 33.040, 81.000], ["M9", 39.440, 69.000], ["M9", 39.440, 75.000], ["M9", 39.440, 81.000], ["M9", 33.040, 119.000], ["M9", 33.040, 125.000], ["M9", 33.040, 131.000], ["M9", 39.440, 119.000], ["M9", 39.440, 125.000], ["M9", 39.440, 131.000], ["M9", 33.040, 169.000], ["M9", 33.040, 175.000], ["M9", 33.040, 181.000], ["M9", 39.440, 169.000], ["M9", 39.440, 175.000], ["M9", 39.440, 181.000], ["M9", 33.040, 219.000], ["M9", 33.040, 225.000], ["M9", 33.040, 231.000], ["M9", 39.440, 219.000], ["M9", 39.440, 225.000], ["M9", 39.440, 231.000], ["M9", 33.040, 269.000], ["M9", 33.040, 275.000], ["M9", 33.040, 281.000], ["M9", 39.440, 269.000], ["M9", 39.440, 275.000], ["M9", 39.440, 281.000], ["M9", 84.240, 19.000], ["M9", 84.240, 25.000], ["M9", 84.240, 31.000], ["M9", 90.640, 19.000], ["M9", 90.640, 25.000], ["M9", 90.640, 31.000], ["M9", 84.240, 69.000], ["M9", 84.240, 75.000], ["M9", 84.240, 81.000], ["M9", 90.640, 69.000], ["M9", 90.640, 75.000], ["M9", 90.640, 81.000], ["M9", 84.240, 119.000], ["M9", 84.240, 125.000], ["M9", 84.240, 131.000], ["M9", 90.640, 119.000], ["M9", 90.640, 125.000], ["M9", 90.640, 131.000], ["M9", 84.240, 169.000], ["M9", 84.240, 175.000], ["M9", 84.240, 181.000], ["M9", 90.640, 169.000], ["M9", 90.640, 175.000], ["M9", 90.640, 181.000], ["M9", 84.240, 219.000], ["M9", 84.240, 225.000], ["M9", 84.240, 231.000], ["M9", 90.640, 219.000], ["M9", 90.640, 225.000], ["M9", 90.640, 231.000], ["M9", 84.240, 269.000], ["M9", 84.240, 275.000], ["M9", 84.240, 281.000], ["M9", 90.640, 269.000], ["M9", 90.640, 275.000], ["M9", 90.640, 281.000], ["M9", 135.440, 19.000], ["M9", 135.440, 25.000], ["M9", 135.440, 31.000], ["M9", 141.840, 19.000], ["M9", 141.840, 25.000], ["M9", 141.840, 31.000], ["M9", 135.440, 69.000], ["M9", 135.440, 75.000], ["M9", 135.440, 81.000], ["M9", 141.840, 69.000], ["M9", 141.840, 75.000], ["M9", 141.840, 81.000], ["M9", 135.440, 119.000], ["M9", 135.440, 125.000], ["M9", 135.440, 131.000], ["M9", 141.840, 119.000], ["M9", 141.840, 125.000], ["M9", 141.840, 131.000], ["M9", 135.440, 169.000], ["M9", 135.440, 175.000], ["M9", 135.440, 181.000], ["M9", 141.840, 169.000], ["M9", 141.840, 175.000], ["M9", 141.840, 181.000], ["M9", 135.440, 219.000], ["M9", 135.440, 225.000], ["M9", 135.440, 231.000], ["M9", 141.840, 219.000], ["M9", 141.840, 225.000], ["M9", 141.840, 231.000], ["M9", 135.440, 269.000], ["M9", 135.440, 275.000], ["M9", 135.440, 281.000], ["M9", 141.840, 269.000], ["M9", 141.840, 275.000], ["M9", 141.840, 281.000], ["M9", 180.240, 19.000], ["M9", 180.240, 25.000], ["M9", 180.240, 31.000], ["M9", 186.640, 19.000], ["M9", 186.640, 25.000], ["M9", 186.640, 31.000], ["M9", 193.040, 19.000], ["M9", 193.040, 25.000], ["M9", 193.040, 31.000], ["M9", 180.240, 69.000], ["M9", 180.240, 75.000], ["M9", 180.240, 81.000], ["M9", 186.640, 69.000], ["M9", 186.640, 75.000], ["M9", 186.640, 81.000], ["M9", 193.040, 69.000], ["M9", 193.040, 75.000], ["M9", 193.040, 81.000], ["M9", 180.240, 119.000], ["M9", 180.240, 125.000], ["M9", 180.240, 131.000], ["M9", 186.640, 119.000], ["M9", 186.640, 125.000], ["M9", 186.640, 131.000], ["M9", 193.040, 119.000], ["M9", 193.040, 125.000], ["M9", 193.040, 131.000], ["M9", 180.240, 169.000], ["M9", 180.240, 175.000], ["M9", 180.240, 181.000], ["M9", 186.640, 169.000], ["M9", 186.640, 175.000], ["M9", 186.640, 181.000], ["M9", 193.040, 169.000], ["M9", 193.040, 175.000], ["M9", 193.040, 181.000], ["M9", 180.240, 219.000], ["M9", 180.240, 225.000], ["M9", 180.240, 231.000], ["M9", 186.640, 219.000], ["M9", 186.640, 225.000], ["M9", 186.640, 231.000], ["M9", 193.040, 219.000], ["M9", 193.040, 225.000], ["M9", 193.040, 231.000], ["M9", 180.240, 269.000], ["M9", 180.240, 275.000], ["M9", 180.240, 281.000], ["M9", 186.640, 269.000], ["M9", 186.640, 275.000], ["M9", 186.640, 281.000], ["M9", 193.040, 269.000], ["M9", 193.040, 275.000], ["M9", 193.040, 281.000], ["M9", 231.440, 19.000], ["M9", 231.440, 25.000], ["M9", 231.440, 31.000], ["M9", 237.840, 19.000], ["M9", 237.840, 25.000], ["M9", 237.840, 31.000], ["M9", 244.240, 19.000], ["M9", 244.240, 25.000], ["M9", 244.240, 31.000], ["M9", 231.440, 69.000], ["M9", 231.440, 75.000], ["M9", 231.440, 81.000], ["M9", 237.840, 69.000], ["M9", 237.840, 75.000], ["M9", 237.840, 81.000], ["M9", 244.240, 69.000], ["M9", 244.240, 75.000], ["M9", 244.240, 81.000], ["M9", 231.440, 119.000], ["M9", 231.440, 125.000], ["M9", 231.440, 131.000], ["M9", 237.840, 119.000], ["M9", 237.840, 125.000], ["M9", 237.840, 131.000], ["M9", 244.240, 119.000], ["M9", 244.240, 125.000], ["M9", 244.240, 131.000], ["M9", 231.440, 169.000], ["M9", 231.440, 175.000], ["M9", 231.440, 181.000], ["M9", 237.840, 169.000], ["M9", 237.840, 175.000], ["M9", 237.840, 181.000], ["M9", 244.240, 169.000], ["M9", 244.240, 175.000], ["M9", 244.240, 181.000], ["M9", 231.440, 219.000], ["M9", 231.440, 225.000], ["M9", 231.440, 231.000], ["M9", 237.840, 219.000], ["M9", 237.840, 225.000], ["M9", 237.840, 231.000], ["M9", 244.240, 219.000], ["M9", 244.240, 225.000], ["M9", 244.240, 231.000], ["M9", 231.440, 269.000], ["M9", 231.440, 275.000], ["M9", 231.440, 281.000], ["M9", 237.840, 269.000], ["M9", 237.840, 275.000], ["M9", 237.840, 281.000], ["M9", 244.240, 269.000], ["M9", 244.240, 275.000], ["M9", 244.240, 281.000], ["M9", 282.640, 19.000], ["M9", 282.640, 25.000], ["M9", 282.640, 31.000], ["M9", 289.040, 19.000], ["M9", 289.040, 25.000], ["M9", 289.040, 31.000], ["M9", 295.440, 19.000], ["M9", 295.440, 25.000], ["M9", 295.440, 31.000], ["M9", 282.640, 69.000], ["M9", 282.640, 75.000], ["M9", 282.640, 81.000], ["M9", 289.040, 69.000], ["M9", 289.040, 75.000], ["M9", 289.040, 81.000], ["M9", 295.440, 69.000], ["M9", 295.440, 75.000], ["M9", 295.440, 81.000], ["M9", 282.640, 119.000], ["M9", 282.640, 125.000], ["M9", 282.640, 131.000], ["M9", 289.040, 119.000], ["M9", 289.040, 125.000], ["M9", 289.040, 131.000], ["M9", 295.440, 119.000], ["M9", 295.440, 125.000], ["M9", 295.440, 131.000], ["M9", 282.640, 169.000], ["M9", 282.640, 175.000], ["M9", 282.640, 181.000], ["M9", 289.040, 169.000], ["M9", 289.040, 175.000], ["M9", 289.040, 181.000], ["M9", 295.440, 169.000], ["M9", 295.440, 175.000], ["M9", 295.440, 181.000], ["M9", 282.640, 219.000], ["M9", 282.640, 225.000], ["M9", 282.640, 231.000], ["M9", 289.040, 219.000], ["M9", 289.040, 225.000], ["M9", 289.040, 231.000], ["M9", 295.440, 219.000], ["M9", 295.440, 225.000], ["M9", 295.440, 231.000], ["M9", 282.640, 269.000], ["M9", 282.640, 275.000], ["M9", 282.640, 281.000], ["M9", 289.040, 269.000], ["M9", 289.040, 275.000], ["M9", 289.040, 281.000], ["M9", 295.440, 269.000], ["M9", 295.440, 275.000], ["M9", 295.440, 281.000], ["M9", 333.840, 19.000], ["M9", 333.840, 25.000], ["M9", 333.840, 31.000], ["M9", 340.240, 19.000], ["M9", 340.240, 25.000], ["M9", 340.240, 31.000], ["M9", 333.840, 69.000], ["M9", 333.840, 75.000], ["M9", 333.840, 81.000], ["M9", 340.240, 69.000], ["M9", 340.240, 75.000], ["M9", 340.240, 81.000], ["M9", 333.840, 119.000], ["M9", 333.840, 125.000], ["M9", 333.840, 131.000], ["M9", 340.240, 119.000], ["M9", 340.240, 125.000], ["M9", 340.240, 131.000], ["M9", 333.840, 169.000], ["M9", 333.840, 175.000], ["M9", 333.840, 181.000], ["M9", 340.240, 169.000], ["M9", 340.240, 175.000], ["M9", 340.240, 181.000], ["M9", 333.840, 219.000], ["M9", 333.840, 225.000], ["M9", 333.840, 231.000], ["M9", 340.240, 219.000], ["M9", 340.240, 225.000], ["M9", 340.240, 231.000], ["M9", 333.840, 269.000], ["M9", 333.840, 275.000], ["M9", 333.840, 281.000], ["M9", 340.240, 269.000], ["M9", 340.240, 275.000], ["M9", 340.240, 281.000], ["M9", 385.040, 19.000], ["M9", 385.040, 25.000], ["M9", 385.040, 31.000], ["M9", 391.440, 19.000], ["M9", 391.440, 25.000], ["M9", 391.440, 31.000], ["M9", 385.040, 69.000], ["M9", 385.040, 75.000], ["M9", 385.040, 81.000], ["M9", 391.440, 69.000], ["M9", 391.440, 75.000], ["M9", 391.440, 81.000], ["M9", 385.040, 119.000], ["M9", 385.040, 125.000], ["M9", 385.040, 131.000], ["M9", 391.440, 119.000], ["M9", 391.440, 125.000], ["M9", 391.440, 131.000], ["M9", 385.040, 169.000], ["M9", 385.040, 175.000], ["M9", 385.040, 181.000], ["M9", 391.440, 169.000], ["M9", 391.440, 175.000], ["M9", 391.440, 181.000], ["M9", 385.040, 219.000], ["M9", 385.040, 225.000], ["M9", 385.040, 231.000], ["M9", 391.440, 219.000], ["M9", 391.440, 225.000], ["M9", 391.440, 231.000], ["M9", 385.040, 269.000], ["M9", 385.040, 275.000], ["M9", 385.040, 281.000], ["M9", 391.440, 269.000], ["M9", 391.440, 275.000], ["M9", 391.440, 281.000], ["M9", 429.840, 19.000], ["M9", 429.840, 25.000], ["M9", 429.840, 31.000], ["M9", 436.240, 19.000], ["M9", 436.240, 25.000], ["M9", 436.240, 31.000], ["M9", 442.640, 19.000], ["M9", 442.640, 25.000], ["M9", 442.640, 31.000], ["M9", 429.840, 69.000], ["M9", 429.840, 75.000], ["M9", 429.840, 81.000], ["M9", 436.240, 69.000], ["M9", 436.240, 75.000], ["M9", 436.240, 81.000], ["M9", 442.640, 69.000], ["M9", 442.640, 75.000], ["M9", 442.640, 81.000], ["M9", 429.840, 119.000], ["M9", 429.840, 125.000], ["M9", 429.840, 131.000], ["M9", 436.240, 119.000], ["M9", 436.240, 125.000], ["M9", 436.240, 131.000], ["M9", 442.640, 119.000], ["M9", 442.640, 125.000], ["M9", 442.640, 131.000], ["M9", 429.840, 169.000], ["M9", 429.840, 175.000], ["M9", 429.840, 181.000], ["M9", 436.240, 169.000], ["M9", 436.240, 175.000], ["M9", 436.240, 181.000], ["M9", 442.640, 169.000], ["M9", 442.640, 175.000], ["M9", 442.640, 181.000], ["M9", 429.840, 219.000], ["M9", 429.840, 225.000], ["M9", 429.840, 231.000], ["M9", 436.240, 219.000], ["M9", 436.240, 225.000], ["M9", 436.240, 231.000], ["M9", 442.640, 219.000], ["M9", 442.640, 225.000], ["M9", 442.640, 231.000], ["M9", 429.840, 269.000], ["M9", 429.840, 275.000], ["M9", 429.840, 281.000], ["M9", 436.240, 269.000], ["M9", 436.240, 275.000], ["M9", 436.240, 281.000], ["M9", 442.640, 269.000], ["M9", 442.640, 275.000], ["M9", 442.640, 281.000], ["M9", 481.040, 19.000], ["M9", 481.040, 25.000], ["M9", 481.040, 31.000], ["M9", 487.440, 19.000], ["M9", 487.440, 25.000], ["M9", 487.440, 31.000], ["M9", 493.840, 19.000], ["M9", 493.840, 25.000], ["M9", 493.840, 31.000], ["M9", 481.040, 69.000], ["M9", 481.040, 75.000], ["M9", 481.040, 81.000], ["M9", 487.440, 69.000], ["M9", 487.440, 75.000], ["M9", 487.440, 81.000], ["M9", 493.840, 69.000], ["M9", 493.840, 75.000], ["M9", 493.840, 81.000], ["M9", 481.040, 119.000], ["M9", 481.040, 125.000], ["M9", 481.040, 131.000], ["M9", 487.440, 119.000], ["M9", 487.440, 125.000], ["M9", 487.440, 131.000], ["M9", 493.840, 119.000], ["M9", 493.840, 125.000], ["M9", 493.840, 131.000], ["M9", 481.040, 169.000], ["M9", 481.040, 175.000], ["M9", 481.040, 181.000], ["M9", 487.440, 169.000], ["M9", 487.440, 175.000], ["M9", 487.440, 181.000], ["M9", 493.840, 169.000], ["M9", 493.840, 175.000], ["M9", 493.840, 181.000], ["M9", 481.040, 219.000], ["M9", 481.040, 225.000], ["M9", 481.040, 231.000], ["M9", 487.440, 219.000], ["M9", 487.440, 225.000], ["M9", 487.440, 231.000], ["M9", 493.840, 219.000], ["M9", 493.840, 225.000], ["M9", 493.840, 231.000], ["M9", 481.040, 269.000], ["M9", 481.040, 275.000], ["M9", 481.040, 281.000], ["M9", 487.440, 269.000], ["M9", 487.440, 275.000], ["M9", 487.440, 281.000], ["M9", 493.840, 269.000], ["M9", 493.840, 275.000], ["M9", 493.840, 281.000], ["M9", 532.240, 19.000], ["M9", 532.240, 25.000], ["M9", 532.240, 31.000], ["M9", 538.640, 19.000], ["M9", 538.640, 25.000], ["M9", 538.640, 31.000], ["M9", 545.040, 19.000], ["M9", 545.040, 25.000], ["M9", 545.040, 31.000], ["M9", 532.240, 69.000], ["M9", 532.240, 75.000], ["M9", 532.240, 81.000], ["M9", 538.640, 69.000], ["M9", 538.640, 75.000], ["M9", 538.640, 81.000], ["M9", 545.040, 69.000], ["M9", 545.040, 75.000], ["M9", 545.040, 81.000], ["M9", 532.240, 119.000], ["M9", 532.240, 125.000], ["M9", 532.240, 131.000], ["M9", 538.640, 119.000], ["M9", 538.640, 125.000], ["M9", 538.640, 131.000], ["M9", 545.040, 119.000], ["M9", 545.040, 125.000], ["M9", 545.040, 131.000], ["M9", 532.240, 169.000], ["M9", 532.240, 175.000], ["M9", 532.240, 181.000], ["M9", 538.640, 169.000], ["M9", 538.640, 175.000], ["M9", 538.640, 181.000], ["M9", 545.040, 169.000], ["M9", 545.040, 175.000], ["M9", 545.040, 181.000], ["M9", 532.240, 219.000], ["M9", 532.240, 225.000], ["M9", 532.240, 231.000], ["M9", 538.640, 219.000], ["M9", 538.640, 225.000], ["M9", 538.640, 231.000], ["M9", 545.040, 219.000], ["M9", 545.040, 225.000], ["M9", 545.040, 231.000], ["M9", 532.240, 269.000], ["M9", 532.240, 275.000], ["M9", 532.240, 281.000], ["M9", 538.640, 269.000], ["M9", 538.640, 275.000], ["M9", 538.640, 281.000], ["M9", 545.040, 269.000], ["M9", 545.040, 275.000], ["M9", 545.040, 281.000], ["M9", 583.440, 19.000], ["M9", 583.440, 25.000], ["M9", 583.440, 31.000], ["M9", 589.840, 19.000], ["M9", 589.840, 25.000], ["M9", 589.840, 31.000], ["M9", 583.440, 69.000], ["M9", 583.440, 75.000], ["M9", 583.440, 81.000], ["M9", 589.840, 69.000], ["M9", 589.840, 75.000], ["M9", 589.840, 81.000], ["M9", 583.440, 119.000], ["M9", 583.440, 125.000], ["M9", 583.440, 131.000], ["M9", 589.840, 119.000], ["M9", 589.840, 125.000], ["M9", 589.840, 131.000], ["M9", 583.440, 169.000], ["M9", 583.440, 175.000], ["M9", 583.440, 181.000], ["M9", 589.840, 169.000], ["M9", 589.840, 175.000], ["M9", 589.840, 181.000], ["M9", 583.440, 219.000], ["M9", 583.440, 225.000], ["M9", 583.440, 231.000], ["M9", 589.840, 219.000], ["M9", 589.840, 225.000], ["M9", 589.840, 231.000], ["M9", 583.440, 269.000], ["M9", 583.440, 275.000], ["M9", 583.440, 281.000], ["M9", 589.840, 269.000], ["M9", 589.840, 275.000], ["M9", 589.840, 281.000], ["M9", 634.640, 19.000], ["M9", 634.640, 25.000], ["M9", 634.640, 31.000], ["M9", 641.040, 19.000], ["M9", 641.040, 25.000], ["M9", 641.040, 31.000], ["M9", 634.640, 69.000], ["M9", 634.640, 75.000], ["M9", 634.640, 81.000], ["M9", 641.040, 69.000], ["M9", 641.040, 75.000], ["M9", 641.040, 81.000], ["M9", 634.640, 119.000], ["M9", 634.640, 125.000], ["M9", 634.640, 131.000], ["M9", 641.040, 119.000], ["M9", 641.040, 125.000], ["M9", 641.040, 131.000], ["M9", 634.640, 169.000], ["M9", 634.640, 175.000], ["M9", 634.640, 181.000], ["M9", 641.040, 169.000], ["M9", 641.040, 175.000], ["M9", 641.040, 181.000], ["M9", 634.640, 219.000], ["M9", 634.640, 225.000], ["M9", 634.640, 231.000], ["M9", 641.040, 219.000], ["M9", 641.040, 225.000], ["M9", 641.040, 231.000], ["M9", 634.640, 269.000], ["M9", 634.640, 275.000], ["M9", 634.640, 281.000], ["M9", 641.040, 269.000], ["M9", 641.040, 275.000], ["M9", 641.040, 281.000], ["M9", 685.840, 19.000], ["M9", 685.840, 25.000], ["M9", 685.840, 31.000], ["M9", 692.240, 19.000], ["M9", 692.240, 25.000], ["M9", 692.240, 31.000], ["M9", 685.840, 69.000], ["M9", 685.840, 75.000], ["M9", 685.840, 81.000], ["M9", 692.240, 69.000], ["M9", 692.240, 75.000], ["M9", 692.240, 81.000], ["M9", 685.840, 119.000], ["M9", 685.840, 125.000], ["M9", 685.840, 131.000], ["M9", 692.240, 119.000], ["M9", 692.240, 125.000], ["M9", 692.240, 131.000], ["M9", 685.840, 169.000], ["M9", 685.840, 175.000], ["M9", 685.840, 181.000], ["M9", 692.240, 169.000], ["M9", 692.240, 175.000], ["M9", 692.240, 181.000], ["M9", 685.840, 219.000], ["M9", 685.840, 225.000], ["M9", 685.840, 231.000], ["M9", 692.240, 219.000], ["M9", 692.240, 225.000], ["M9", 692.240, 231.000], ["M9", 685.840, 269.000], ["M9", 685.840, 275.000], ["M9", 685.840, 281.000], ["M9", 692.240, 269.000], ["M9", 692.240, 275.000], ["M9", 692.240, 281.000], ["M9", 730.640, 19.000], ["M9", 730.640, 25.000], ["M9", 730.640, 31.000], ["M9", 737.040, 19.000], ["M9", 737.040, 25.000], ["M9", 737.040, 31.000], ["M9", 743.440, 19.000], ["M9", 743.440, 25.000], ["M9", 743.440, 31.000], ["M9", 730.640, 69.000], ["M9", 730.640, 75.000], ["M9", 730.640, 81.000], ["M9", 737.040, 69.000], ["M9", 737.040, 75.000], ["M9", 737.040, 81.000], ["M9", 743.440, 69.000], ["M9", 743.440, 75.000], ["M9", 743.440, 81.000], ["M9", 730.640, 119.000], ["M9", 730.640, 125.000], ["M9", 730.640, 131.000], ["M9", 737.040, 119.000], ["M9", 737.040, 125.000], ["M9", 737.040, 131.000], ["M9", 743.440, 119.000], ["M9", 743.440, 125.000], ["M9", 743.440, 131.000], ["M9", 730.640, 169.000], ["M9", 730.640, 175.000], ["M9", 730.640, 181.000], ["M9", 737.040, 169.000], ["M9", 737.040, 175.000], ["M9", 737.040, 181.000], ["M9", 743.440, 169.000], ["M9", 743.440, 175.000], ["M9", 743.440, 181.000], ["M9", 730.640, 219.000], ["M9", 730.640, 225.000], ["M9", 730.640, 231.000], ["M9", 737.040, 219.000], ["M9", 737.040, 225.000], ["M9", 737.040, 231.000], ["M9", 743.440, 219.000], ["M9", 743.440, 225.000], ["M9", 743.440, 231.000], ["M9", 730.640, 269.000], ["M9", 730.640, 275.000], ["M9", 730.640, 281.000], ["M9", 737.040, 269.000], ["M9", 737.040, 275.000], ["M9", 737.040, 281.000], ["M9", 743.440, 269.000], ["M9", 743.440, 275.000], ["M9", 743.440, 281.000]]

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

# The top's database is the frozen one; only the engine's GDS and views
# are the metal fix's.
[frozen]
start = "build/dedup_top/final/final.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the metal fix changes the engine master only, and the top database stays as frozen"

# Normalized chunking narrows the chunk-length spread: the standard
# deviation with NORMAL 640, MASK2 7 bits and MASK 11 bits, over that of
# the default mask alone, on the same data (the bench's ring run).
[[goal]]
figure = "bench_normal_spread_ratio"
max = 0.6
