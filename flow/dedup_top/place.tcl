# dedup_top placement: global placement, scan chains, repair, legal placement

set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/dedup_engine/views"}]
set block_lefs [list $engine_views/dedup_engine.lef]
set block_libs [list $engine_views/dedup_engine_slow.lib]
source flow/common.tcl
source tools/dedup_top_hooks.tcl
read_db build/dedup_top/floorplan.odb
set free_test_inputs 1
read_sdc constraints/dedup_top.func.sdc
set_layout_rc
# SLVT only where LVT cannot close a path, and never for buffers: it is
# barred for the placement and design repair, and freed for setup repair.
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_top/place_reports
file mkdir $reports

# global placement
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.70

# scan chains
# The top's own flops: eight core chains and one ring chain, on scan
# ports 48 to 56. The engines' chains pass through their own pins.
source scripts/scan_insert.tcl
scan_stitch {{core_clk {48 49 50 51 52 53 54 55}} {ring_clk {56}}}

# spare cell groups
# They come after the chains, which they stay off, and before repair, which
# then sees their area and their clock pins.
source flow/spares.tcl
place_spare_groups flow/dedup_top/spares.json $reports/spares.json

# repair
# The fan-out limit gives scan_en and the resets their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
report_worst_slack -max > $reports/repair_wns.rpt

# long port and reset paths on M6 and M7
source flow/dedup_top/port_layers.tcl
if {[port_nets_up]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
}
report_worst_slack -max > $reports/upper_wns.rpt

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# scan chains as stitched
source flow/dedup_top/scan_report.tcl
scan_report {48 49 50 51 52 53 54 55 56} $reports/scan_chains.json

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

write_db build/dedup_top/place.odb
write_def build/dedup_top/place.def
write_verilog build/dedup_top/place.v
