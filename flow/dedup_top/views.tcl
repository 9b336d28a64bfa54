# dedup_top views for the chip: abstract LEF and a Liberty model of one corner (VIEW_CORNER)
#
# One corner is loaded a session, since a model written with several gets
# the slow clock-to-output at every corner. The constraints are read
# without port drivers, which the model would count into every arc.

set view_corner $::env(VIEW_CORNER)
set corners [list [dict get {slow SS typical TT fast FF} $view_corner]]
source flow/dedup_top/corners.tcl
source tools/dedup_top_hooks.tcl
read_db build/dedup_top/final/final.odb
set timing_view 1
set clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]
set_layout_rc
top_extract $platform/rcx_patterns.rules

# The ECO's views, with the ECO engine's, go to a folder of their own.
set views [expr {[info exists ::env(TOP_VIEWS_DIR)] ? $::env(TOP_VIEWS_DIR) : "build/dedup_top/views"}]
file mkdir $views
write_timing_model -library_name dedup_top_$view_corner -cell_name dedup_top \
  $views/dedup_top_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dedup_top.lef
}
