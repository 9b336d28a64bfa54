# dedup_top finish: fillers, supply connections, final database and extracted timing at each corner

set corners {SS TT FF}
source flow/dedup_top/corners.tcl
source tools/dedup_top_hooks.tcl
read_db build/dedup_top/route.odb
set ::clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]
set reports build/dedup_top/final/reports
file mkdir $reports

# fillers
# Fillers alone, since decap cells put after routing can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
top_check_wiring
drt::check_drc -output_file $reports/drc.rpt

# The database and DEF go out before extraction, which drops the
# router's patches.
write_db build/dedup_top/final/final.odb
write_def build/dedup_top/final/final.def
write_verilog build/dedup_top/final/final.v

# extracted timing, functional mode
top_extract $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/tns.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
}
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
report_wire_length -summary > $reports/wire_length.rpt
