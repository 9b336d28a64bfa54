# dedup_engine views for the top: abstract LEF and a Liberty model of one corner (VIEW_CORNER)
#
# One corner is loaded a session, since a model written with several gets
# the slow clock-to-output at every corner. The constraints are read
# without port drivers, which the model would count into every arc.

set corner $::env(VIEW_CORNER)
source flow/common.tcl
read_db build/dedup_engine/place.odb
set timing_view 1
read_sdc constraints/dedup_engine.func.sdc
set_layout_rc
estimate_parasitics -placement

file mkdir build/dedup_engine/views
write_timing_model -library_name dedup_engine_$corner -cell_name dedup_engine \
  build/dedup_engine/views/dedup_engine_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/dedup_engine/views/dedup_engine.lef
}
