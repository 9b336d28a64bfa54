# dedup_top routing: global routes, repair on their wires, detailed routes on M2 to M7

source flow/dedup_top/corners.tcl
source tools/dedup_top_hooks.tcl
read_db build/dedup_top/cts.odb
set free_test_inputs 1
set ::clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_top/route_reports
file mkdir $reports

# global routes
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_wns.rpt
report_worst_slack -min -digits 1 > $reports/grt_hold.rpt

# detailed routes
detailed_route -output_drc $reports/drc.rpt -verbose 1

# repair on extracted wires
# Sign-off's parasitics give the core clock tree some 3% more delay than
# the flow's extraction. On an ingress port path, whose launch counts from
# a register's late arrival of about 680 ps, that cost 16 ps of slack, so
# the routed repair aims at 30 ps of setup. The same margin on global
# routes took out 1,879 buffers, and hold repair then broke setup at the
# hub by 14 ps.
top_routed_repair $platform/rcx_patterns.rules 30 5 $reports/drc_repair.rpt

# the last misses: SLVT masters in place, on the final wires
# The routed repair left a few egress and stream ends a few ps short,
# where hold buffers on the ready path bar more buffering. A swap keeps
# every cell in place and every wire as it is.
source flow/vt_swap.tcl
top_extract $platform/rcx_patterns.rules
vt_swap_failing 10 5 8
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/tns.rpt
report_wire_length -summary > $reports/wire_length.rpt

write_db build/dedup_top/route.odb
write_def build/dedup_top/route.def
