# Kit views and wire values shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corner]} { set corner SS }
if {![info exists vt_list]} { set vt_list {LVT SLVT} }
set_thread_count 8

# layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists block_lefs]} {
  foreach lef $block_lefs { read_lef $lef }
}

# timing views of one corner
foreach vt $vt_list {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have one timing view, used at every corner.
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists block_libs]} {
  foreach lib $block_libs { read_liberty $lib }
}

# cells kept from repair
# DFFHQx4 has no scan twin, the scan flops come only from the scan step,
# and latches and clock gates are placed by hand.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

proc set_layout_rc {} {
  source $::platform/setRC.tcl
  # The stock clock value is a blend of thin layers, and the tree is routed
  # on M5 and M6.
  set_wire_rc -clock -layers {M5 M6}
}
