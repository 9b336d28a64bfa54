# dedup_engine, scan shift mode (times in ps, loads in fF)

set shift_period 10000.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Shift with the reset synchronizers bypassed, so the reset ports reach the
# registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# The tester's side takes 40% of the shift period, as at the core ports in
# functional mode.
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {core_rst_n strm_valid strm_data* strm_keep* strm_last strm_job* lreq_ready lrsp_* sreq_valid sreq_src* sreq_slot* sreq_set* sreq_tag* desc_credit engine_id* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {strm_ready lreq_valid lreq_shard* lreq_set* lreq_tag* lreq_slot* sreq_ready srsp_* desc_valid desc_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# clock crossings
# The chains never cross domains, but capture paths do, and the testers'
# clocks are not related. Each way is bounded to one period with no hold
# check, as in functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
