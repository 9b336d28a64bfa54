# sha256_core alone, functional mode (times in ps, loads in fF)

set core_period 677.9

# clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan is off in functional mode. The layout flow leaves scan_en free, so
# that its tree is repaired with the rest.
if {![info exists ::free_test_inputs] || !$::free_test_inputs} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ports that reach past the engine keep the engine's budget of 271 ps.
set engine_inputs [get_ports {rst scan_en done_ready}]
set engine_outputs [get_ports {done_valid done_digest* done_job* done_offset* done_length* done_final}]
set_input_delay {*}$outside -max 271 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 271 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# The task and staging read ports meet the dispatcher and the staging
# banks inside the engine, with no engine port on the way, so the outside
# takes 150 ps on them instead of the engine's budget.
set neighbour_inputs [get_ports {task_valid task_bank* task_row* task_length* task_job* task_offset* task_final task_record* rd_grant rd_valid rd_data*}]
set neighbour_outputs [get_ports {idle rd_req rd_bank* rd_row* rd_done rd_done_record*}]
set_input_delay {*}$outside -max 150 $neighbour_inputs
set_input_delay {*}$outside -min 0 $neighbour_inputs
set_output_delay {*}$outside -max 150 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs
