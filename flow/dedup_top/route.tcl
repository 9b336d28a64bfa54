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
# Sign-off read the ingress port paths 6 ps worse than the flow's
# extraction, so setup is repaired to a margin of 10 ps.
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
top_routed_repair $platform/rcx_patterns.rules 10 5 $reports/drc_repair.rpt
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/tns.rpt
report_wire_length -summary > $reports/wire_length.rpt

write_db build/dedup_top/route.odb
write_def build/dedup_top/route.def
