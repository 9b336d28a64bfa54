# dedup_engine routing: global route, repair on its wires, detailed route

set corners {SS TT FF}
source flow/common.tcl
read_db build/dedup_engine/cts.odb
set free_test_inputs 1
set clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
source flow/dedup_engine/shift_holds.tcl
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_engine/route_reports
file mkdir $reports

proc stage_reports {stage} {
  set reports $::reports
  report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
  report_tns -digits 1 > $reports/${stage}_tns.rpt
  report_worst_slack -min -digits 1 > $reports/${stage}_hold.rpt
  foreach name $::corners {
    report_checks -path_delay min_max -scenes $name -group_path_count 1 -format end -digits 1 \
      > $reports/${stage}_corner_$name.rpt
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold_paths.rpt
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  vt_share $reports/${stage}_vt.rpt
}

# global route
# Signals take M2 to M6 and the clock M4 to M6. A quarter of each layer's
# tracks is kept back for the detailed router. Rounds against overflow go
# on past the default 50 while they gain.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
# As after the tree, setup repair may use SLVT and hold buffers stay LVT.
# The hold margin is 10 ps here, since the wires are now known.
estimate_parasitics -global_routing
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
stage_reports grt
write_db build/dedup_engine/grt.odb
write_def build/dedup_engine/grt.def

# antennas
# ASAP7's technology LEF has no antenna rules, so this only confirms that.
check_antennas

# detailed route
detailed_route -output_drc $reports/drc_first.rpt -verbose 1

# repair on extracted wires
# Hold on the routed wires reads a few ps below the global routes' figure,
# so ends are padded to 8 ps again and rerouted. Extraction drops the
# router's patches, so a last detailed route puts them back before the
# database is written.
block_routed_repair $platform/rcx_patterns.rules 3 0 8
detailed_route -output_drc $reports/drc.rpt -verbose 1
write_db build/dedup_engine/route.odb
write_def build/dedup_engine/route.def
write_verilog build/dedup_engine/route.v

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
stage_reports route
