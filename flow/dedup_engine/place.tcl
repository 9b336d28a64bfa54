# dedup_engine placement: global placement, scan chains, repair, legal placement

source flow/common.tcl
read_db build/dedup_engine/floorplan.odb
set free_test_inputs 1
read_sdc constraints/dedup_engine.func.sdc
set_layout_rc
# SLVT only where LVT cannot close a path, and never for buffers.
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_engine/place_reports
file mkdir $reports

# global placement
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
# The density target stays below the usual 0.70, to keep room near the
# SRAM inputs for the 11,000 or so hold buffers that follow the tree.
global_placement -timing_driven -routability_driven -density 0.62

# scan chains
# Eleven core chains on scan_in[10:0] and the ring chain on scan_in[11].
source scripts/scan_insert.tcl
scan_stitch {{core_clk {0 1 2 3 4 5 6 7 8 9 10}} {ring_clk {11}}} 2000 2.7 \
  build/dedup_engine/reports/scan_chains.json

# spare cell groups
# They come after the chains, which they stay off, and before repair, which
# then sees their area and their clock pins.
source flow/spares.tcl
place_spare_groups flow/dedup_engine/spares.json $reports/spares.json

# repair
# The fan-out limit gives scan_en and the resets their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
report_worst_slack -max > $reports/repair_wns.rpt

# legal placement
# The half-density areas have steered global placement. The legalizer
# refuses a partial blockage over fixed taps, so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

write_db build/dedup_engine/place.odb
write_def build/dedup_engine/place.def
write_verilog build/dedup_engine/place.v
