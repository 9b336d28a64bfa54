# dedup_engine views for the top: abstract LEF and a Liberty model of one corner (VIEW_CORNER)
#
# One corner is loaded a session, since a model written with several gets
# the slow clock-to-output at every corner. The constraints are read
# without port drivers, which the model would count into every arc, and
# with the test inputs free, so that the model keeps the scan arcs for the
# top's shift mode.

set view_corner $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
source flow/common.tcl
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "build/dedup_engine/final/final.odb"}]
read_db $database
set timing_view 1
set free_test_inputs 1
set clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
set_propagated_clock [all_clocks]
set_layout_rc
extract_for_timing $platform/rcx_patterns.rules

set views [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "build/dedup_engine/views"}]
file mkdir $views
write_timing_model -library_name dedup_engine_$view_corner -cell_name dedup_engine \
  $views/dedup_engine_$view_corner.lib

# clock pin slew
# Sign-off holds every clock pin to 60 ps at the typical corner.
set worst 0.0
set worst_pin ""
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet */clk]]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set handle [open $views/clock_slew_$view_corner.rpt w]
puts $handle [format "clock pins %d, worst slew %.1f ps at %s" [llength $clock_pins] $worst $worst_pin]
close $handle

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dedup_engine.lef
}
