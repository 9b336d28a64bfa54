# dedup_engine floorplan: outline, rows, macros, pins, taps and power grid

source flow/common.tcl
set_layout_rc

read_verilog build/dedup_engine/synth/netlist.v
link_design dedup_engine
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
# Cells after scan and the macros fill 64% of the core. The top sets the
# aspect: two engines side by side over a 40 um spine and two more below
# come out near 2.5:1 when each engine is 2.5 times as wide as it is high
# plus 40 um, so the height solves 2.5 h^2 + 40 h = core area. It is then
# rounded up to an even row count, so that mirrored copies keep their
# rails. An odd number of sites and margins of 0.54 um put the die width
# at 0.018 um past a multiple of the M3 pitch, so a mirrored copy keeps
# its pins on the top's tracks.
set utilization 0.64
set margin 0.54
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  # scan flops are wider than the plain ones
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(-40.0 + sqrt(1600.0 + 10.0 * $core_area)) / 5.0}]
set core_height [expr {2 * $row_height * ceil($height / (2 * $row_height))}]
set width [expr {$core_area / $core_height}]
# Seven macro pairs and eight channels of at least 16 um set the least width.
set least_width [expr {4 * 8.36 + 10 * 16.72 + 8 * 16.0}]
if {$width < $least_width} {
  puts [format "floorplan: %.1f um of width for the area, widened to %.1f um for the channels" $width $least_width]
  set width $least_width
}
set sites [expr {int(ceil($width / $site_width))}]
if {$sites % 2 == 0} { incr sites }
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Pairs of SRAM columns stand back to back along the north edge, each pin
# edge facing a logic channel: gear tables at the west end, then staging
# banks, then index ways. The gear macros are half height, so two stack
# in a column.
proc macros_of {master_name prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$prefix*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set gear [macros_of fakeram7_256x32 u_chunker]
set staging [macros_of fakeram_256x128 u_staging]
set index [macros_of fakeram_256x128 u_shard]
if {[llength $gear] != 8 || [llength $staging] != 6 || [llength $index] != 4} {
  error "expected 8 gear, 6 staging and 4 index SRAMs, found [llength $gear], [llength $staging] and [llength $index]"
}

set small_width 8.36
set small_height 42.0
set large_width 16.72
set large_height 84.0
set columns {}
foreach {upper lower} $gear { lappend columns [list $small_width $upper $lower] }
foreach name [concat $staging $index] { lappend columns [list $large_width $name] }
set column_width 0.0
foreach column $columns { set column_width [expr {$column_width + [lindex $column 0]}] }
set pairs [expr {[llength $columns] / 2}]
set channel [expr {($core_width - $column_width - $pairs * 0.2) / ($pairs + 1)}]
set core_top [expr {$margin + $core_height}]

# Columns start on the site grid, and each macro's y is on the M4 pitch
# (0.048 um), so that its pins lie on track; a macro top may then sit up
# to 0.048 um below the core edge.
# The two columns of a pair stand at least 0.1 um apart, and the stacked
# gear macros 0.96 um apart. Closer, the router marks the gap between
# their obstructions, and the wires to the gear macros' end pins, which
# lie 0.048 um from the macro edge, run into the neighbour's obstruction.
set pair_gap 0.1
set stack_gap 0.96
proc on_sites {x} { expr {$::margin + ceil(($x - $::margin) / 0.054 - 1e-6) * 0.054} }
proc on_m4 {y} { expr {floor($y / 0.048 + 1e-6) * 0.048} }
set x [expr {$margin + $channel}]
set column_index 0
foreach column $columns {
  set width [lindex $column 0]
  set orientation [expr {$column_index % 2 ? "MY" : "R0"}]
  set x [on_sites $x]
  set top $core_top
  foreach name [lrange $column 1 end] {
    set height [expr {$width == $small_width ? $small_height : $large_height}]
    set y [on_m4 [expr {$top - $height}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set top [expr {$y - $stack_gap}]
  }
  set x [expr {$x + $width}]
  if {$column_index % 2} {
    set x [expr {$x + $channel}]
  } else {
    set x [expr {$x + $pair_gap}]
  }
  incr column_index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep-outs
# A strip along each pin edge stays free in global placement, so that the
# SRAM pins keep their access on M4.
set pin_strip 2.0
set macro_bottom [expr {$core_top - $large_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list [expr {$left - $pin_strip}] $low $left $high] -soft
  } else {
    create_blockage -region [list $right $low [expr {$right + $pin_strip}] $high] -soft
  }
}

# Room for a later change: the chunker's end of the logic band and the
# ring node in the middle are held to half density.
set band_top $macro_bottom
set band_height [expr {$band_top - $margin}]
create_blockage -region [list $margin $margin [expr {$margin + 0.15 * $core_width}] [expr {$margin + 0.5 * $band_height}]] -max_density 50
create_blockage -region [list [expr {$margin + 0.32 * $core_width}] $margin [expr {$margin + 0.40 * $core_width}] [expr {$margin + 0.4 * $band_height}]] -max_density 50

# pins
# Every pin is on the south edge, on M3 alone, so that mirrored copies
# keep them on track: the stream at the west end, lookups, shard and
# descriptors at the east end, the rest in between.
proc edge_span {from to} {
  format "bottom:%.3f-%.3f" [expr {$::margin + $from * $::core_width}] [expr {$::margin + $to * $::core_width}]
}
set_io_pin_constraint -pin_names [get_ports strm_*] -region [edge_span 0.01 0.28]
set_io_pin_constraint -pin_names [get_ports {ring_* core_clk ring_clk core_rst_n ring_rst_n scan_* test_mode engine_id*}] -region [edge_span 0.30 0.45]
set_io_pin_constraint -pin_names [get_ports {lreq_* lrsp_* sreq_* srsp_* desc_*}] -region [edge_span 0.47 0.99]
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# taps
# Rows are cut 1 um around the macros. The channels are wider than the
# 14 um below which a row piece gets no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source flow/dedup_engine/grid.tcl

# scan flops
source scripts/scan_insert.tcl
scan_swap_flops scan_en

write_db build/dedup_engine/floorplan.odb
write_def build/dedup_engine/floorplan.def
write_verilog build/dedup_engine/floorplan.v
