# dedup_top floorplan: four engines around the spine, rows, pins, taps and power grid

set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/dedup_engine/views"}]
set block_lefs [list $engine_views/dedup_engine.lef]
set block_libs [list $engine_views/dedup_engine_slow.lib]
source flow/common.tcl
set_layout_rc

read_verilog build/dedup_top/synth/netlist.v
link_design dedup_top
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
# The engines sit flush with the north and south edges and leave the spine
# between them. West engines start on a 0.108 um grid (M3 pitch and site
# width), and so do the east ones, whose outline was sized so that their
# mirrored pins stay on the top's M3 tracks.
set engine_master [[ord::get_db] findMaster dedup_engine]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set spine_height 40.5
set end_channel 5.0
set middle_channel 10.0

proc on_grid {x} { expr {ceil($x / 0.108 - 1e-6) * 0.108} }
set west_x [on_grid $end_channel]
set east_x [on_grid [expr {$west_x + $engine_width + $middle_channel}]]
set die_width [expr {[on_grid [expr {$east_x + $engine_width + $end_channel}]]}]
set die_height [expr {2 * $engine_height + $spine_height}]
puts [format "floorplan: engine %.3f x %.3f um, die %.3f x %.3f um" $engine_width $engine_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# engines
# Inner ends face the centre, and every engine's pin edge faces the spine.
set north_y [expr {$die_height - $engine_height}]
set placements [list \
  u_engine_0 $west_x $north_y R0 \
  u_engine_1 $west_x 0 MX \
  u_engine_2 $east_x $north_y MY \
  u_engine_3 $east_x 0 R180]
foreach {name x y orientation} $placements {
  if {[$block findInst $name] eq "NULL"} { error "no engine instance $name" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Each engine's M3 pins must sit on the top's M3 tracks, in every
# orientation, or the router reaches them off its grid.
set m3 [[ord::get_db_tech] findLayer M3]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_step
set off_track 0
foreach {name x y orientation} $placements {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set bbox [$iterm getBBox]
    set center [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    if {($center - $track_origin) % $track_step != 0} { incr off_track }
  }
}
if {$off_track} { error "floorplan: $off_track engine pins lie off the M3 tracks" }
puts "floorplan: every engine pin on an M3 track"

# taps
# The end and middle channels are under 14 um, so their rows go and they
# stay plain channels. Two rows are cut at the engines' edges, which keeps
# the outer rails off the blocks' obstructions.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 0.54

# power grid
source flow/dedup_top/grid.tcl

# pins
# Ingress, ring input, clocks, resets and test inputs on the west edge,
# egress, ring output and scan outputs on the east edge, all within the
# spine's height. Pins go in after the grid, so that they keep clear of
# the straps and of the via stacks at the die's edges.
set spine_low $engine_height
set spine_high [expr {$engine_height + $spine_height}]
set west_span [format "left:%.3f-%.3f" [expr {$spine_low + 1}] [expr {$spine_high - 1}]]
set east_span [format "right:%.3f-%.3f" [expr {$spine_low + 1}] [expr {$spine_high - 1}]]
set_io_pin_constraint -pin_names [get_ports {s_axis_* ring_in_* core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode scan_in*}] -region $west_span
set_io_pin_constraint -pin_names [get_ports {m_axis_* ring_out_* scan_out*}] -region $east_span
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# scan flops
source scripts/scan_insert.tcl
scan_swap_flops scan_en

write_db build/dedup_top/floorplan.odb
write_def build/dedup_top/floorplan.def
write_verilog build/dedup_top/floorplan.v
