# dedup_top, functional mode (times in ps, loads in fF)

set core_period 677.9
set ring_period 5000.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan is off and the reset synchronizers are in use in functional mode.
# The layout flow leaves both inputs free, so that shift paths are
# repaired with the rest.
if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs inside the engines have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
# The timing views are written without drivers, since the model would
# count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# scan ports by domain
# Each engine has eleven core chains and one ring chain, and the top's own
# chains 48 to 55 are core and 56 ring.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set index 0} {$index < 57} {incr index} {
  if {$index == 56 || ($index < 48 && $index % 12 == 11)} {
    lappend ring_scan_in [get_ports scan_in\[$index\]]
    lappend ring_scan_out [get_ports scan_out\[$index\]]
  } else {
    lappend core_scan_in [get_ports scan_in\[$index\]]
    lappend core_scan_out [get_ports scan_out\[$index\]]
  }
}

# port budgets
source /opt/signoff/sdc.tcl
# Flat timing of both levels (flow/flat_timing.tcl) names the register that
# the top alone takes, since there the engines' registers would move the
# mean.
if {[info exists ::port_reference_pins]} {
  set core_outside [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference_pins core_clk]]]
  set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set ring_outside [at_mean_arrival ring_clk]
}

# ingress: the job DMA next door
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tuser*}]
set_input_delay {*}$core_outside -max 305 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 305 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# egress: the encoder next door
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core_outside -max 270 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 270 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan, idle in functional mode
set_input_delay {*}$core_outside -max 271 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 271 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
# The scan ports are read and driven only while shifting, which the shift
# constraints time at 100 MHz. A west engine's chain ends some 700 um from
# its east-edge output, which no core cycle covers, so these ports keep
# only their hold checks here.
set_false_path -setup -from [concat $core_scan_in $ring_scan_in]
set_false_path -setup -to [concat $core_scan_out $ring_scan_out]

# resets
# The reset ports are asynchronous and enter only through the two-flop
# synchronizers of the top and of each engine. The core reset crosses the
# whole die to the east engines, so it gets two core periods; any bound
# serves, since a later arrival only moves the cycle in which the
# synchronizer sees it. The ring reset gets one ring period. No hold check.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
# The domains are asynchronous. Every crossing is a synchronized level or
# a held word behind a handshake, so each way gets a bound of one core
# period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
