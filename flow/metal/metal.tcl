# dedup_engine metal fix: forced miss from spare cells on the 1.1 ECO engine
#
# Only connections change. Spare inputs leave their tie cells for the nets
# of flow/metal/gates.tsv, the loads named there move to the new nets, and
# only the changed nets are routed again. METAL_DIR moves the outputs.

set corners {SS TT FF}
source flow/common.tcl
set metal [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "build/dedup_engine_metal"}]
set reports $metal/final/reports
file mkdir $metal/steps $reports

read_db build/dedup_engine_eco/final/final.odb
set block [ord::get_db_block]

set ::free_test_inputs 1
set ::clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
source flow/dedup_engine/shift_holds.tcl
set_propagated_clock [all_clocks]
set_layout_rc

# Layers as in the ECO's route, with no reserve: the detailed wires
# already hold their tracks.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0

# cells before the change
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}
set cells_before [cell_list]

# the gate table
set gates {}
set moves {}
set pin_moves {}
set handle [open flow/metal/gates.tsv]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "move"} {
    lappend moves [lrange $words 1 2]
    continue
  }
  if {[lindex $words 0] eq "pin"} {
    lappend pin_moves [lrange $words 1 2]
    continue
  }
  set pins {}
  foreach word [lrange $words 1 end] {
    if {![regexp {^(\w+)=(\S+)$} $word -> pin net]} break
    lappend pins $pin $net
  }
  lappend gates [list [lindex $words 0] $pins]
}
close $handle
puts "metal: [llength $gates] gates, [llength $moves] moves of loads, [llength $pin_moves] moves of pins"

# The edits go into an incremental global route, which routes again every
# net whose pins change and leaves the others as they are.
global_route -start_incremental

set touched {}
proc net_for {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {![string match metal_* $name]} { error "metal: no net $name in the database" }
  return [odb::dbNet_create $::block $name]
}

foreach gate $gates {
  lassign $gate name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal: no spare $name" }
  # Spares are dont_touch until used, and stay so after.
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_low_* [$old getName]]} {
        error "metal: $name/$pin is on [$old getName], not on a tie"
      }
      lappend touched [$old getName]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    }
    set net [net_for $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    lappend touched $net_name
  }
  $inst setDoNotTouch 1
}

# loads that move to the gated nets
set new_cells [lmap gate $gates { lindex $gate 0 }]
foreach move $moves {
  lassign $move from to
  set source [$block findNet $from]
  if {$source eq "NULL"} { error "metal: no net $from" }
  set moved 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[lsearch -exact $new_cells [[$iterm getInst] getName]] >= 0} continue
    $iterm disconnect
    $iterm connect [net_for $to]
    incr moved
  }
  if {$moved == 0} { error "metal: no load moved from $from" }
  puts "metal: $moved loads from $from to $to"
  lappend touched $from $to
}

# single inputs of existing gates that move to new nets
foreach move $pin_moves {
  lassign $move pin_name to
  lassign [split $pin_name /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "metal: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal: $pin_name is not connected" }
  lappend touched [[$iterm getNet] getName] $to
  $iterm disconnect
  $iterm connect [net_for $to]
  puts "metal: $pin_name to $to"
}
set touched [lsort -unique $touched]

# A net whose pins changed loses its old wires, so that the router draws
# it anew on the new guides.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
write_db $metal/steps/edited.odb
write_verilog $metal/steps/edited.v
set handle [open $metal/steps/touched.nets w]
puts $handle [join $touched \n]
close $handle
puts "metal: [llength $touched] nets to route"

# detailed route of the changed nets
detailed_route -output_drc $reports/drc_route.rpt -verbose 1

# nothing but wires may change
set cells_after [cell_list]
if {$cells_after ne $cells_before} {
  set before [open $metal/steps/cells_before.txt w]
  puts $before [join $cells_before \n]
  close $before
  set after [open $metal/steps/cells_after.txt w]
  puts $after [join $cells_after \n]
  close $after
  error "metal: cells differ from the start database (see $metal/steps/cells_*.txt)"
}
puts "metal: [llength $cells_after] cells, none added, removed, moved or resized"

# checks
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas

file mkdir $metal/final
write_db $metal/final/final.odb
write_def $metal/final/final.def
write_verilog $metal/final/final.v

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
foreach name $corners {
  report_checks -path_delay min_max -scenes $name -group_path_count 1 -format end -digits 1 > $reports/corner_$name.rpt
}
set loop_registers [get_cells u_chunker.u_boundary.*]
report_checks -path_delay max -to $loop_registers -format end -digits 1 > $reports/boundary_loop.rpt
report_checks -path_delay max -from $loop_registers -format end -digits 1 >> $reports/boundary_loop.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# the new paths, each at both corners
set metal_nets [get_nets metal_*]
set gating_nets [get_nets {metal_fresh_0 metal_stale_1 metal_unmatched_2 metal_matched_3}]
foreach name {SS FF} {
  report_checks -path_delay max -scenes $name -through $gating_nets -fields {slew cap fanout} \
    -digits 1 > $reports/gate_setup_$name.rpt
  report_checks -path_delay min -scenes $name -through $gating_nets -fields {slew cap fanout} \
    -digits 1 > $reports/gate_hold_$name.rpt
  report_checks -path_delay min_max -scenes $name -through $metal_nets -group_path_count 40 -format end \
    -digits 1 > $reports/metal_paths_$name.rpt
}

# worst slack through each gating net, setup at SS and hold at FF
set handle [open $reports/gate_slack.rpt w]
foreach net [lsort [lmap object $gating_nets { get_full_name $object }]] {
  set setup [get_property [lindex [find_timing_paths -through [get_nets $net] -path_delay max -scenes SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through [get_nets $net] -path_delay min -scenes FF] 0] slack]
  puts $handle [format "%-20s setup SS %7.1f ps  hold FF %7.1f ps" $net $setup $hold]
}
close $handle

# slew of each new net at its loads, then its load
set handle [open $reports/metal_nets.rpt w]
foreach net [lsort [lmap object $metal_nets { get_full_name $object }]] {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $handle [format "%-22s worst slew at a load %.1f ps" $net $slew]
}
close $handle
foreach net [lsort [lmap object $metal_nets { get_full_name $object }]] {
  report_net -digits 2 $net >> $reports/metal_nets.rpt
}
