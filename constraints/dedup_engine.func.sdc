# dedup_engine, functional mode (times in ps, loads in fF)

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
# The SRAMs have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
# The block's timing views are written without drivers, since the model
# would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {strm_valid strm_data* strm_keep* strm_last strm_job* lreq_ready lrsp_* sreq_valid sreq_src* sreq_slot* sreq_set* sreq_tag* desc_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {strm_ready lreq_valid lreq_shard* lreq_set* lreq_tag* lreq_slot* sreq_ready srsp_* desc_valid desc_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set ring_inputs [get_ports {ring_in_* scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 271 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 271 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# engine_id is tied at the top, so the port's budget is never used there.
# It also reaches the ring node, under the crossing bound below, which
# takes the tree's mean arrival in with the port's delay, so the budget is
# kept small.
set static_inputs [get_ports engine_id*]
set_input_delay {*}$core_outside -max 100 $static_inputs
set_input_delay {*}$core_outside -min 0 $static_inputs

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# The reset ports are asynchronous and enter through the two-flop
# synchronizers, so they get a bound of one core period and no hold check.
# The layout flow keeps the hold check, which shift mode has, so that the
# paths into the synchronizers are padded for it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}

# clock crossings
# The domains are asynchronous. Every crossing is a synchronized level or
# a held word behind a handshake, so each way gets a bound of one core
# period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
