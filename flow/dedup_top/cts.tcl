# dedup_top clock tree: trees for core_clk and ring_clk, then setup and hold repair at both corners

source flow/dedup_top/corners.tcl
source tools/dedup_top_hooks.tcl
read_db build/dedup_top/place.odb
set free_test_inputs 1
read_sdc constraints/dedup_top.func.sdc
set_layout_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_top/cts_reports
file mkdir $reports

# clock tree
# The engines' views carry their own tree's insertion delay, which the
# builder balances the spine's registers against.
set_routing_layers -signal M2-M7 -clock M2-M7
# Skew is bounded to 30 ps, since an unbounded tree spent some 350 ps on
# purpose and moved the port registers far from the mean arrival that the
# port budgets count from.
top_clock_tree BUFx12f_ASAP7_75t_L \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 30 60
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt

# spare flops keep the leaves that the tree gave them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# constraints again
# The port budgets count from the mean arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]

# repair
# Port paths that the tree made late get the upper layers too.
source flow/dedup_top/port_layers.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
if {[port_nets_up]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

write_db build/dedup_top/cts.odb
write_def build/dedup_top/cts.def
write_verilog build/dedup_top/cts.v
