# dedup_engine clock tree: register tree, SRAM clocks at its leaves, setup and hold repair

set corners {SS TT FF}
source flow/common.tcl
read_db build/dedup_engine/place.odb
set free_test_inputs 1
read_sdc constraints/dedup_engine.func.sdc
source flow/dedup_engine/shift_holds.tcl
set_layout_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set reports build/dedup_engine/cts_reports
file mkdir $reports
set block [ord::get_db_block]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every SRAM input.
# Their clock pins are taken off before the tree and joined to it after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# tree
# Skew is bounded for the port budgets, which hold the port registers to
# 30 ps of the mean arrival, and the slew aim at the slow corner keeps the
# typical clock slew under 60 ps.
set_routing_layers -signal M2-M6 -clock M2-M6
block_clock_tree 25 50
set_propagated_clock [all_clocks]

# SRAM clocks onto the tree
# Each SRAM gets a buffer of its own beside its clock pin, fed by the net
# that feeds the nearest leaf buffer, so that it sits at the leaves' level.
# Hung on a leaf directly, its 25 fF pin and long wire slowed that leaf and
# every register on it by over 100 ps.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set feeds_registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          set feeds_registers 1
        }
      }
      if {$feeds_registers} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set dbu [$block getDefUnits]
set leaf_cache {}
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set root_name [$root getName]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [tree_leaves $root]
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaf_cache $root_name] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf of $root_name for [$inst getName]" }
  set feed [[$best findITerm A] getNet]
  [$inst findITerm clk] connect $feed
  set outward [expr {[$inst getOrient] eq "R0" ? -3.0 : 3.0}]
  set location [list [expr {$pin_x / double($dbu) + $outward}] [expr {$pin_y / double($dbu) - 1.0}]]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/clk"] \
    -location $location -buffer_name sram_clkbuf_$sram_index -net_name sram_clk_$sram_index]
  puts [format "cts: %s from %s, beside leaf %s %.1f um away" [$inst getName] [$feed getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
global_connect

# spare flops keep the leaves that the tree gave them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# constraints again
# Port budgets count from the mean arrival of the built tree.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
source flow/dedup_engine/shift_holds.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew_before_repair.rpt

# repair
# Setup repair may use SLVT where LVT cannot close a path: the digest
# rounds and the message schedule miss by up to 60 ps in LVT once the tree
# is built. Hold buffers stay LVT, for their delay per area. Hold is padded
# 15 ps past zero at the fast corner, for the wires still to come and the
# flat timing at the top, which reads a few ps worse.
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
foreach name $corners {
  report_checks -path_delay min_max -scenes $name -group_path_count 1 -format end -digits 1 > $reports/corner_$name.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"] \
  -group_path_count 5 -digits 1 -format end > $reports/sram_hold.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
vt_share $reports/vt.rpt

write_db build/dedup_engine/cts.odb
write_def build/dedup_engine/cts.def
write_verilog build/dedup_engine/cts.v
