# dedup_engine ECO: normalized chunking on the frozen final database
#
# ECO_RESUME (edited, placed or routed) starts from the database saved
# after that step. ECO_DIR moves the outputs elsewhere, for trials.

set corners {SS TT FF}
source flow/common.tcl
source tools/eco_hooks.tcl
source flow/vt_swap.tcl
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/dedup_engine_eco"}]
set steps $eco/steps
set reports $eco/final/reports
file mkdir $steps $reports $eco/eco_reports
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
set start [lsearch {"" edited placed routed} $resume]
if {$start < 0} { error "eco: ECO_RESUME must be edited, placed or routed" }

proc read_constraints {} {
  set ::free_test_inputs 1
  set ::clock_tree_built 1
  read_sdc constraints/dedup_engine.func.sdc
  source flow/dedup_engine/shift_holds.tcl
  set_propagated_clock [all_clocks]
  set_layout_rc
  # Routing layers are the frozen route's. Its reserve of a quarter of the
  # tracks is dropped, since the detailed wires already hold their tracks,
  # and with the reserve the new guides overflow and tear up neighbours.
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0
}

proc timing_reports {prefix} {
  set reports $::eco/eco_reports
  report_worst_slack -max -digits 1 > $reports/${prefix}_wns.rpt
  report_tns -digits 1 > $reports/${prefix}_tns.rpt
  report_worst_slack -min -digits 1 > $reports/${prefix}_hold.rpt
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/${prefix}_setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/${prefix}_hold_ends.rpt
}

proc write_list {file_name items} {
  set handle [open $file_name w]
  puts $handle [join $items \n]
  close $handle
}

proc read_list {file_name} {
  set handle [open $file_name]
  set items [split [string trim [read $handle]] \n]
  close $handle
  return $items
}

# A resumed session opens a new round of incremental routing, so the nets
# of the earlier steps are disconnected and connected again to mark them
# for it.
proc mark_for_routing {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# Cells and masters before a step, to find what it moved or resized
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $snapshot
}

# Nets of the cells that a step added, moved or resized
proc changed_nets {snapshot} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
    }
  }
  return $names
}

# A scan segment is appended after a chain's last flop. It ends at the new
# flop nearest the pin or port that read that flop, and runs back from
# there by nearest neighbours, so the chain's output keeps a short path.
proc stitch_segment {last kind name pin flops} {
  set block [ord::get_db_block]
  set last_inst [$block findInst $last]
  if {$kind eq "pin"} {
    lassign [[$block findInst $name] getLocation] x y
  } else {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set left {}
  foreach flop $flops { lappend left [$block findInst $flop] }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    set order [linsert $order 0 $inst]
    lassign [$inst getLocation] x y
  }
  set enable [eco_pin_net $last SE]
  set net [eco_pin_net $last QN]
  foreach inst $order {
    eco_connect [$inst getName] SE $enable
    eco_connect [$inst getName] SI $net
    set net [eco_pin_net [$inst getName] QN]
  }
  if {$kind eq "pin"} {
    eco_connect $name $pin $net
  } else {
    set bterm [$block findBTerm $name]
    eco_touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    eco_touch $net
  }
}

# Cells of the frozen layout are set dont_touch for a repair, so that it
# sizes only new cells and buffers nets, and the paths that met sign-off
# keep their cells. The flags that the frozen layout set stay as they were.
proc hold_frozen_cells {on} {
  set block [ord::get_db_block]
  if {!$on} {
    foreach inst $::held_cells { $inst setDoNotTouch 0 }
    set ::held_cells {}
    return
  }
  foreach name $::frozen_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
  }
}
set held_cells {}

# Frozen cells in the fan-in of the registers that miss setup now are freed
# again, since new loads on shared nets (the lane hashes) slowed old paths
# that only their own cells can win back.
proc free_failing_cones {} {
  set failing {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin slack_max] < 0} { lappend failing $pin }
  }
  if {![llength $failing]} return
  set cells {}
  foreach cell [get_fanin -to $failing -only_cells -flat] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    if {[lsearch -exact $::held_cells $inst] >= 0} {
      $inst setDoNotTouch 0
      lappend cells $inst
    }
  }
  puts "eco: [llength $failing] failing register inputs, [llength $cells] frozen cells freed in their cones"
}

# Legalization that moves only the cells a step added or resized: every
# other placed cell is locked around it.
proc legalize_new {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    if {[lindex [dict get $snapshot $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

if {$start == 0} {
  read_db build/dedup_engine/final/final.odb
  read_constraints

  # timing at the start, on the flow's own extraction
  # Nothing from an earlier sign-off run is read, so the stage gives the
  # same database whatever ran before it.
  extract_for_timing $platform/rcx_patterns.rules
  timing_reports start

  # edits
  remove_fillers
  set before [cell_snapshot]
  set frozen_cells [dict keys $before]
  write_list $steps/frozen.cells $frozen_cells
  global_route -start_incremental
  source $eco/eco/edits.tcl

  # first places of the new cells
  # Each new cell starts at the mean of its placed neighbours, and a few
  # rounds of averaging pull the cells of a cone between its ends. Nets of
  # 40 pins and more (enables, resets) count only in the last rounds, for
  # cells that have no other placed neighbour.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set new_cells [dict create]
  foreach inst $eco_new_insts { dict set new_cells $inst {} }
  for {set round 0} {$round < 40} {incr round} {
    set fanout_limit [expr {$round < 30 ? 40 : 1000000}]
    foreach inst $eco_new_insts {
      if {$round >= 30 && [dict get $new_cells $inst] ne {}} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] >= $fanout_limit} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $new_cells $neighbour]} {
            set place [dict get $new_cells $neighbour]
            if {$place eq {}} continue
            lassign $place x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set new_cells $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
  foreach inst $eco_new_insts {
    set place [dict get $new_cells $inst]
    if {$place eq {}} { error "eco: [$inst getName] has no placed neighbour" }
    lassign $place x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  foreach segment $eco_segments {
    lassign $segment chain last kind name pin flops
    stitch_segment $last $kind $name $pin $flops
  }

  # clocks of the new flops
  # A flop joins the leaf net of its clock's tree whose sinks lie nearest,
  # judged by their mean place, when that place is within 15 um of the flop
  # and the leaf has taken fewer than 4 new flops; every flop already added
  # to a leaf counts as 3 um more. (A few leaves that took all the flops of
  # a cone came out 80 ps late.) The flops left over get leaves of their
  # own: they are grouped in bins of 20 um, at most 16 a group, and each
  # group is driven by a new buffer of the nearest leaf buffer's master,
  # fed from that buffer's input net and placed at the group's centre, so
  # that the new leaf hangs at the depth of its neighbours. Without the
  # bound, the config link's new core_clk flops, next to the ring node
  # where core_clk has few leaves, went to a leaf 65 um away, whose clock
  # slew then read 64.4 ps at TT in sign-off against its limit of 60.
  set dbu [$block getDefUnits]
  set leaf_reach [expr {15 * $dbu}]
  set leaf_penalty [expr {3 * $dbu}]
  set bin_size [expr {20 * $dbu}]
  set group_size 16
  set leaf_places [dict create]
  set leaf_added [dict create]
  set leftover [dict create]
  foreach {inst root} $eco_new_flops {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach name $eco_clock_leaves($root) {
      if {![dict exists $leaf_places $name]} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[$block findNet $name] getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] sink_x sink_y
          set sum_x [expr {$sum_x + $sink_x}]
          set sum_y [expr {$sum_y + $sink_y}]
          incr count
        }
        dict set leaf_places $name [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
      }
      lassign [dict get $leaf_places $name] leaf_x leaf_y
      set added [expr {[dict exists $leaf_added $name] ? [dict get $leaf_added $name] : 0}]
      if {$added >= 4} continue
      set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$reach > $leaf_reach} continue
      set distance [expr {$reach + $added * $leaf_penalty}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend leftover [list $root [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
      continue
    }
    dict incr leaf_added $best
    set net [$block findNet $best]
    [$inst findITerm CLK] connect $net
    lappend eco_touched_nets $best
  }

  # new leaves for the flops left over
  set new_leaves 0
  set leaf_buffers {}
  dict for {bin insts} $leftover {
    set root [lindex $bin 0]
    set insts [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    for {set first 0} {$first < [llength $insts]} {incr first $group_size} {
      set group [lrange $insts $first [expr {$first + $group_size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $group {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {int($sum_x / [llength $group])}]
      set centre_y [expr {int($sum_y / [llength $group])}]
      set driver ""
      set driver_distance 0
      foreach name $eco_clock_leaves($root) {
        foreach iterm [[$block findNet $name] getITerms] {
          if {![$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] driver_x driver_y
          set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
          if {$driver eq "" || $distance < $driver_distance} {
            set driver [$iterm getInst]
            set driver_distance $distance
          }
        }
      }
      if {$driver eq ""} { error "eco: no leaf buffer of $root" }
      set parent ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
      }
      if {$parent eq ""} { error "eco: leaf buffer [$driver getName] has no input net" }
      set clock [string map {port: ""} $root]
      set buffer [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_leaf_${new_leaves}_$clock]
      set leaf [odb::dbNet_create $block eco_clknet_leaf_${new_leaves}_$clock]
      if {$buffer eq "NULL" || $leaf eq "NULL"} { error "eco: cannot make a leaf of $root" }
      $leaf setSigType CLOCK
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $parent }
        if {[$iterm isOutputSignal]} { $iterm connect $leaf }
      }
      foreach inst $group { [$inst findITerm CLK] connect $leaf }
      lappend eco_touched_nets [$parent getName] [$leaf getName]
      lappend leaf_buffers $buffer $parent $root
      incr new_leaves
    }
  }
  puts "eco: [expr {[llength $eco_new_flops] / 2}] new flops, $new_leaves new leaves"

  # latency of the new leaves
  # A new leaf drives fewer flops than its neighbours and came out about
  # 25 ps early, which took that much from the setup of the boundary loop's
  # match registers (-8.4 ps after the routed repair). Each new leaf gets
  # up to two BUFx2 before it, as many as bring the arrival at its buffer's
  # output nearest the mean arrival at the outputs of the leaf buffers that
  # share its input net, on placement estimates.
  set pre_buffers 0
  estimate_parasitics -placement
  foreach {buffer parent root} $leaf_buffers {
    set is_leaf [dict create]
    foreach name $eco_clock_leaves($root) { dict set is_leaf $name 1 }
    set sum 0.0
    set count 0
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal]} continue
      set sibling [$iterm getInst]
      if {$sibling eq $buffer} continue
      foreach output [$sibling getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {![dict exists $is_leaf [[$output getNet] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins [$sibling getName]/[[$output getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
    if {!$count} { error "eco: no leaf buffer beside [$buffer getName]" }
    set target [expr {$sum / $count}]
    set output_pin [get_pins [$buffer getName]/Y]
    set input_term [$buffer findITerm A]
    set arrival [get_property $output_pin arrival_max_rise]
    set first $arrival
    lassign [$buffer getLocation] buffer_x buffer_y
    for {set added 0} {$added < 2} {incr added} {
      set feed [$input_term getNet]
      set name eco_clkbuf_pre_${pre_buffers}
      set pre [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      set net [odb::dbNet_create $block eco_clknet_pre_${pre_buffers}]
      if {$pre eq "NULL" || $net eq "NULL"} { error "eco: cannot make $name" }
      $net setSigType CLOCK
      $pre setLocation $buffer_x $buffer_y
      $pre setPlacementStatus PLACED
      [$pre findITerm A] connect $feed
      [$pre findITerm Y] connect $net
      $input_term connect $net
      estimate_parasitics -placement
      set trial [get_property $output_pin arrival_max_rise]
      if {abs($target - $trial) >= abs($target - $arrival)} {
        $input_term connect $feed
        odb::dbInst_destroy $pre
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      set arrival $trial
      lappend eco_touched_nets [$net getName]
      incr pre_buffers
    }
    puts [format "eco: leaf %s: arrival %.1f ps, %d buffers before it, %.1f ps (its neighbours' mean %.1f ps)" \
      [$buffer getName] $first $added $arrival $target]
  }
  puts "eco: $pre_buffers buffers before new leaves"
  global_connect

  legalize_new $before
  set touched [lsort -unique [concat $eco_touched_nets [changed_nets $before]]]
  write_db $steps/edited.odb
  write_list $steps/edited.nets $touched
} else {
  read_db $steps/$resume.odb
  read_constraints
  set frozen_cells [read_list $steps/frozen.cells]
}

if {$start <= 1} {
  if {$start == 1} {
    set touched [read_list $steps/edited.nets]
    global_route -start_incremental
    mark_for_routing $touched
  }
  global_route -end_incremental -congestion_report_file $eco/eco_reports/congestion.rpt
  estimate_parasitics -global_routing
  timing_reports edited

  # repair of the new logic
  # Setup repair may use SLVT as in the frozen route, hold buffers stay LVT,
  # and the hold margin is the frozen route's 10 ps.
  set before [cell_snapshot]
  global_route -start_incremental
  set_dont_use $dont_use_cells
  hold_frozen_cells 1
  repair_design
  eco_repair_setup 0
  set_dont_use *_ASAP7_75t_SL
  eco_repair_hold 10
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use_cells
  hold_frozen_cells 0
  legalize_new $before
  global_route -end_incremental -congestion_report_file $eco/eco_reports/congestion.rpt
  estimate_parasitics -global_routing
  timing_reports placed
  set touched [lsort -unique [concat $touched [changed_nets $before]]]
  write_db $steps/placed.odb
  write_list $steps/placed.nets $touched
}

if {$start <= 2} {
  if {$start == 2} { set touched [read_list $steps/placed.nets] }

  # detailed route of the changed nets
  # The incremental global routes above have already taken the old wires
  # off every net that they routed again, so the router draws those nets
  # anew along the new guides. Every other net keeps its wires.
  puts "eco: [llength $touched] nets to route"
  detailed_route -output_drc $eco/eco_reports/drc_first.rpt -verbose 1

  # repair on extracted wires
  # Setup is repaired to a 5 ps margin: at none, one match2 register of the
  # second mask ended 0.2 ps short, with every cell of its path SLVT.
  extract_for_timing $platform/rcx_patterns.rules
  hold_frozen_cells 1
  free_failing_cones
  eco_routed_repair $platform/rcx_patterns.rules 3 5 8
  hold_frozen_cells 0
  detailed_route -output_drc $eco/eco_reports/drc_route.rpt -verbose 1

  # the last misses: SLVT masters in place, on the final wires
  extract_for_timing $platform/rcx_patterns.rules
  vt_swap_failing 10 10 8
  timing_reports swapped
  write_db $steps/routed.odb
}

# fill, as in the frozen finish
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# checks
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas

file mkdir $eco/final
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v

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
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"] \
  -group_path_count 5 -format end -digits 1 > $reports/sram_hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
vt_share $reports/vt.rpt
