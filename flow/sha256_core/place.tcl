# sha256_core alone: floorplan, taps, power grid, scan flops, placement and repair at the slow corner

source flow/common.tcl
set_layout_rc

read_verilog build/sha256_core/synth/netlist.v
link_design sha256_core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports build/sha256_core/place_reports
file mkdir $reports

# outline
# A square core at the engine's utilization, with the scan flops counted
# at their own width, since they are swapped in after the outline is set.
set utilization 0.64
set margin 0.54
set row_height 0.27
set site_width 0.054

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    set master [[ord::get_db] findMaster SDFHx${size}_$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {sqrt($cell_area / $utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
if {$rows % 2} { incr rows }
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins
# Task and staging ports face west and the result faces east, as the
# core would see its neighbours in the engine.
set_io_pin_constraint -pin_names [get_ports {clk rst scan_en task_* idle rd_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {done_*}] -region right:*
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# power grid
# Rails on M1 and M2 and straps on M5 and M6 as in the engine, without the
# SRAM grid.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# scan flops
# The core has no scan ports of its own, so its chains are stitched in the
# engine. Only the swap is done here, which puts the scan flops' setup and
# the load of scan_en into the timing.
source scripts/scan_insert.tcl
scan_swap_flops scan_en

# constraints
set free_test_inputs 1
read_sdc constraints/sha256_core.sdc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# global placement
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.70

# repair
# The fan-out limit gives scan_en and rst their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
report_worst_slack -max > $reports/repair_wns.rpt

# legal placement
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

write_db build/sha256_core/place.odb
write_def build/sha256_core/place.def
write_verilog build/sha256_core/place.v
