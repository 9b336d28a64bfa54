# Kit views of the top at several corners, for the stages from the clock tree on
#
# The stages before the tree see the slow corner alone (flow/common.tcl).
# From the tree on, hold is repaired at the fast corner in the same
# session, so every library is read for its own corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corners]} { set corners {SS FF} }
set vt_list {LVT SLVT}
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/dedup_engine/views"}]
read_lef $engine_views/dedup_engine.lef

# timing views by corner
set engine_corner {SS slow TT typical FF fast}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_list {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $engine_views/dedup_engine_[dict get $engine_corner $corner].lib
}

# cells kept from repair, as in flow/common.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

proc set_layout_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
}
