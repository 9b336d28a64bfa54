# Flat timing of dedup_top with the four engines as netlists, each level
# with its own extracted parasitics: setup at SS and hold at FF, func mode

set corners {SS FF}
source flow/common.tcl

# netlists: the engine is read as a module, not as its abstract
read_verilog build/dedup_engine/final/final.v
read_verilog build/dedup_top/final/final.v
link_design dedup_top

# parasitics of each level, the engines under their instance paths
foreach corner $corners {
  read_spef -corner $corner build/dedup_top/final/final.spef
  foreach engine [get_cells -filter "ref_name == dedup_engine" *] {
    read_spef -corner $corner -path [get_full_name $engine] build/dedup_engine/final/final.spef
  }
}

set ::clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]

set reports build/flat/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/tns.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $reports/setup_paths_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/hold_paths_FF.rpt

# paths that cross an engine's boundary, each way
report_checks -path_delay max -scenes SS -through [get_pins u_engine_*/*] -group_path_count 10 -digits 1 > $reports/boundary_setup_SS.rpt
report_checks -path_delay min -scenes FF -through [get_pins u_engine_*/*] -group_path_count 10 -digits 1 > $reports/boundary_hold_FF.rpt
