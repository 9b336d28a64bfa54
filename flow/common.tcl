# Kit views and wire values shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corner]} { set corner SS }
if {![info exists vt_list]} { set vt_list {LVT SLVT} }
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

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

# timing views
# One corner by default. A stage that sets corners (such as {SS TT FF})
# gets every one of them, each with its own libraries. A block library
# path may hold the word CORNER, which is replaced by each corner's name.
proc read_corner_libs {corner args} {
  foreach vt $::vt_list {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty {*}$args $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs have one timing view, used at every corner.
  foreach macro {fakeram7_256x32 fakeram_256x128} {
    read_liberty {*}$args $::lib_dir/$macro.lib
  }
  if {[info exists ::block_libs]} {
    foreach lib $::block_libs { read_liberty {*}$args [string map [list CORNER $corner] $lib] }
  }
}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners { read_corner_libs $name -corner $name }
} else {
  read_corner_libs $corner
}

# steps that need the layout tool's own commands
source tools/layout_hooks.tcl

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

# Share of SLVT among the placed cells, taps and fill left out
proc vt_share {file_name} {
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  }
  set handle [open $file_name w]
  puts $handle [format "cells %d slvt %d share %.1f%%" $total $fast [expr {100.0 * $fast / $total}]]
  close $handle
}
