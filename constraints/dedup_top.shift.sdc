# dedup_top, scan shift mode (times in ps, loads in fF)

set shift_period 10000.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The tester holds both resets released while it shifts. The synchronizers
# are off the chains, and a reset would only reach the flops' functional
# inputs, which scan_en deselects.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs inside the engines have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# scan ports by domain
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
# The tester's side takes 40% of the shift period at every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_inputs [concat [get_ports {core_rst_n s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tuser* m_axis_tready}] $core_scan_in]
set core_outputs [concat [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}] $core_scan_out]
set ring_inputs [concat [get_ports {ring_rst_n ring_in_*}] $ring_scan_in]
set ring_outputs [concat [get_ports ring_out_*] $ring_scan_out]

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# clock crossings
# The chains never cross domains, but capture paths do, and the tester's
# clocks are not related. Each way is bounded to one period with no hold
# check, as in functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
