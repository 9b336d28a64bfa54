# dedup_engine finish: fill, final database and its reports

set corners {SS TT FF}
source flow/common.tcl
read_db build/dedup_engine/route.odb
set free_test_inputs 1
set clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
source flow/dedup_engine/shift_holds.tcl
set_propagated_clock [all_clocks]
set_layout_rc
set reports build/dedup_engine/final/reports
file mkdir $reports

# fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each threshold has its own fillers, which the rows
# next to its cells need.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# checks
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas

write_db build/dedup_engine/final/final.odb
write_def build/dedup_engine/final/final.def
write_verilog build/dedup_engine/final/final.v

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
foreach name $corners {
  report_checks -path_delay min_max -scenes $name -group_path_count 1 -format end -digits 1 > $reports/corner_$name.rpt
}
set loop_registers [get_cells u_chunker.u_boundary.*]
report_checks -path_delay max -to $loop_registers -format end -digits 1 > $reports/boundary_loop.rpt
report_checks -path_delay max -from $loop_registers -format end -digits 1 >> $reports/boundary_loop.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"] \
  -group_path_count 5 -format end -digits 1 > $reports/sram_hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
vt_share $reports/vt.rpt
