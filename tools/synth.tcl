# Synthesis of one level: gatesyn tools/synth.tcl TOP FILES.f SDC OUT [BLACKBOX [LIB..]]

lassign $argv top file_list sdc out_dir blackbox
set extra_libs [lrange $argv 5 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]

# libraries, slow corner
# The first library sets the units, and the first threshold gives the flops.
foreach vt $vt_list {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} { set tag SL }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}
foreach lib $extra_libs {
  read_liberty $lib
}

# cells kept out
# DFFHQx4 has no scan twin, and the scan flops, latches, clock gates and
# flops with asynchronous pins are only placed by hand or by the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_wire_rc -signal -layers {M2 M3 M4 M5}
flow_source $platform/setRC.tcl

# registers as written
# Sign-off matches the registers by name, so none are merged, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# File lists hold one path a line, relative to the project's root, and may
# name further lists with -f. Simulation models of the kit's cells and
# macros are left out, since Liberty gives those here.
proc list_sources {file_list} {
  set sources {}
  set handle [open $file_list]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^-f\s+(\S+)$} $line -> nested]} {
      lappend sources {*}[list_sources $nested]
    } elseif {![string match "*tb/models/*" $line]} {
      lappend sources $line
    }
  }
  close $handle
  return $sources
}
set sources [list_sources $file_list]
if {$blackbox ne "" && $blackbox ne "-"} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# build
set_thread_count 8
synthesize -effort high -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/netlist.v
