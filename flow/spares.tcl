# Spare cell groups, placed after global placement
#
# The level's spares.json gives the cells of one group and the units that
# get groups. A unit is found by the names of its registers (a regular
# expression on the name without escapes), and it gets one group for each
# registers_per_group of them and for each span_um of its length, at
# least one. A unit of output ports counts its pins in place of registers,
# for the port buffers that repair places later. The groups
# go near the centres of a k-means split of the unit's register places, so
# they follow the logic, each into the emptiest bin within reach_um of its
# centre, since a centre is where the unit's cells crowd most. Inputs are tied low, outputs stay open and the
# gates are dont_touch. Spare flops hang on their unit's clock root, so
# the tree builder gives them a leaf like any register, and they stay off
# the scan chains.

lappend auto_path /usr/share/tcltk
package require json

proc spare_read_config {path} {
  set handle [open $path]
  set config [::json::json2dict [read $handle]]
  close $handle
  return $config
}

# k-means of points {x y}, started from equal-count slices along the
# longer side, so that the split repeats exactly
proc spare_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set total [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend centres [spare_mean $slice]
  }

  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set best [spare_nearest $centres $point]
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[llength [lindex $members $index]]} {
        lset centres $index [spare_mean [lindex $members $index]]
      }
    }
  }
  return $centres
}

proc spare_mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc spare_nearest {centres point} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Cell area in square bins of the core, with macros counted as full, so
# that a group can take the emptiest bin near its centre
proc spare_density {bin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
  set used [lrepeat [expr {$columns * $rows}] 0.0]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set full [[$inst getMaster] isBlock]
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
        {$column <= min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)} {incr column} {
      for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
          {$row <= min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)} {incr row} {
        set index [expr {$row * $columns + $column}]
        if {$full} {
          lset used $index 1e9
        } else {
          lset used $index [expr {[lindex $used $index] + double([$box dx]) * [$box dy]}]
        }
      }
    }
  }
  return [list $columns $rows $used]
}

# Estimated wire length in each bin: each signal net spreads its bounding
# box's half perimeter evenly over the box, the usual RUDY estimate
proc spare_wire_demand {bin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
  set demand [lrepeat [expr {$columns * $rows}] 0.0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set x_low [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs])}]
    set x_high [expr {min([$core xMax] - 1, max($x_low + $bin / 2, [tcl::mathfunc::max {*}$xs]))}]
    set y_low [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys])}]
    set y_high [expr {min([$core yMax] - 1, max($y_low + $bin / 2, [tcl::mathfunc::max {*}$ys]))}]
    set first_column [expr {($x_low - [$core xMin]) / $bin}]
    set last_column [expr {($x_high - [$core xMin]) / $bin}]
    set first_row [expr {($y_low - [$core yMin]) / $bin}]
    set last_row [expr {($y_high - [$core yMin]) / $bin}]
    set share [expr {(double($x_high - $x_low) + ($y_high - $y_low)) / $dbu \
                     / (($last_column - $first_column + 1) * ($last_row - $first_row + 1))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set index [expr {$row * $columns + $column}]
        lset demand $index [expr {[lindex $demand $index] + $share}]
      }
    }
  }
  return $demand
}

# The bin within reach of a centre with the least cell area, a bin's
# width of distance counting as a tenth of a bin's area. Bins below the
# floor are passed over: the placer keeps them nearly empty because wires
# crowd there, such as where the engines' pins meet across the spine.
proc spare_free_place {density demand wire_weight taken_name bin reach floor x y} {
  upvar 1 $taken_name taken
  lassign $density columns rows used
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set home_column [expr {int(($x - [$core xMin]) / $bin)}]
  set home_row [expr {int(($y - [$core yMin]) / $bin)}]
  set steps [expr {int(ceil($reach / double($bin)))}]
  set best {}
  set best_score 1e18
  set fullest {}
  set fullest_area -1.0
  for {set column [expr {$home_column - $steps}]} {$column <= $home_column + $steps} {incr column} {
    if {$column < 0 || $column >= $columns} continue
    for {set row [expr {$home_row - $steps}]} {$row <= $home_row + $steps} {incr row} {
      if {$row < 0 || $row >= $rows} continue
      set area [lindex $used [expr {$row * $columns + $column}]]
      if {$area < 1e9 && $area > $fullest_area} {
        set fullest_area $area
        set fullest [list [expr {[$core xMin] + ($column + 0.5) * $bin}] [expr {[$core yMin] + ($row + 0.5) * $bin}]]
      }
      if {$area < $floor || [dict exists $taken $column,$row]} continue
      set wires [expr {$wire_weight * [lindex $demand [expr {$row * $columns + $column}]] * $dbu * $dbu}]
      set score [expr {$area + $wires + 0.1 * double($bin) * $bin * (abs($column - $home_column) + abs($row - $home_row))}]
      if {$score < $best_score} {
        set best_score $score
        set best_bin $column,$row
        set best [list [expr {[$core xMin] + ($column + 0.5) * $bin}] [expr {[$core yMin] + ($row + 0.5) * $bin}]]
      }
    }
  }
  if {$best eq {}} {
    if {$fullest eq {}} { error "spares: no bin outside the macros near $x $y" }
    return $fullest
  }
  dict set taken $best_bin 1
  return $best
}

proc place_spare_groups {config_path report_path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set config [spare_read_config $config_path]
  set per_group [dict get $config registers_per_group]
  set span [dict get $config span_um]
  set ties_per_net [dict get $config loads_per_tie]
  set tie_master [$db findMaster [dict get $config tie_cell]]
  set core [$block getCoreArea]

  # registers and clock gates of each unit, first matching pattern wins,
  # then output pins
  set owner [dict create]
  set units [dict get $config units]
  foreach inst [$block getInsts] {
    set clocked [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $units {
      set match [expr {[dict exists $unit registers] && $clocked && [regexp [dict get $unit registers] $name]}]
      if {$match} {
        dict lappend owner [dict get $unit name] [list {*}[$inst getLocation]]
        break
      }
    }
  }

  set dbu [$block getDefUnits]
  set bin [expr {int([dict get $config bin_um] * $dbu)}]
  set reach [expr {int([dict get $config reach_um] * $dbu)}]
  set density [spare_density $bin]
  set filled_area 0.0
  set filled 0
  foreach area [lindex $density 2] {
    if {$area > 0 && $area < 1e9} {
      set filled_area [expr {$filled_area + $area}]
      incr filled
    }
  }
  set floor [expr {[dict get $config floor_share] * $filled_area / max(1, $filled)}]
  set taken [dict create]
  set wire_weight [dict get $config wire_weight_um]
  set demand [expr {$wire_weight > 0 ? [spare_wire_demand $bin] : [lrepeat [llength [lindex $density 2]] 0.0]}]

  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    foreach unit $units {
      if {[dict exists $unit output_ports] && [regexp [dict get $unit output_ports] [$bterm getName]]} {
        dict lappend owner [dict get $unit name] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }

  set groups {}
  foreach unit $units {
    set unit_name [dict get $unit name]
    if {![dict exists $owner $unit_name]} { error "spares: no registers match unit $unit_name" }
    set points [dict get $owner $unit_name]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set length [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set count [expr {max(1, int(ceil([llength $points] / double($per_group))), int(ceil($length / $span)))}]
    set clock_net [[$block findBTerm [dict get $unit clock]] getNet]
    set index 0
    foreach centre [spare_centres $points $count] {
      lassign [spare_free_place $density $demand $wire_weight taken $bin $reach $floor {*}$centre] x y
      set group ${unit_name}_$index
      set members {}
      set held {}
      set tie_net NULL
      set loads $ties_per_net
      set tie_count 0
      foreach {cell number} [dict get $config cells] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no master $cell" }
        for {set copy 0} {$copy < $number} {incr copy} {
          set inst [odb::dbInst_create $block $master spare_${group}_[string map {_ASAP7_75t_L ""} $cell]_$copy]
          $inst setLocation [expr {int(max([$core xMin], min($x, [$core xMax] - [$master getWidth])))}] \
            [expr {int(max([$core yMin], min($y, [$core yMax] - [$master getHeight])))}]
          $inst setPlacementStatus PLACED
          foreach mterm [$master getMTerms] {
            if {[$mterm getName] eq "CLK"} {
              [$inst findITerm CLK] connect $clock_net
              continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$loads == $ties_per_net} {
              set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie_count]
              $tie setLocation {*}[$inst getLocation]
              $tie setPlacementStatus PLACED
              set tie_net [odb::dbNet_create $block spare_${group}_low_$tie_count]
              [$tie findITerm L] connect $tie_net
              lappend held $tie $tie_net
              incr tie_count
              set loads 0
            }
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr loads
          }
          if {![$master isSequential]} { lappend held $inst }
          lappend members [$inst getName]
        }
      }
      foreach object $held { $object setDoNotTouch 1 }
      lappend groups [dict create unit $unit_name group $group x $x y $y cells $members ties $tie_count \
        registers [llength $points]]
      incr index
    }
  }

  # report for the floorplan check
  set lines {}
  foreach group $groups {
    lappend lines [format {{"unit": "%s", "group": "%s", "x_um": %.3f, "y_um": %.3f, "cells": %d, "ties": %d, "unit_registers": %d}} \
      [dict get $group unit] [dict get $group group] [expr {[dict get $group x] / $dbu}] \
      [expr {[dict get $group y] / $dbu}] [llength [dict get $group cells]] [dict get $group ties] \
      [dict get $group registers]]
  }
  set handle [open $report_path w]
  puts $handle "\[\n  [join $lines ",\n  "]\n\]"
  close $handle
  puts "spares: [llength $groups] groups in [llength $units] units"
}
