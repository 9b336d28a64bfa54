# Nets of late port and engine paths moved to M6 and M7
#
# The ports and the reset synchronizers sit at the west edge, and their
# paths to the east engines, the egress outputs and the distributor's
# input registers run up to 500 um. On the average layers that the
# estimate takes these missed by up to 90 ps, so the nets of the paths
# that still miss are given the upper layers, where repair can close them.

proc port_nets_up {} {
  set late_ends [concat [all_outputs] [get_pins -of_objects [get_cells u_engine_*] -filter "direction == input"]]
  set paths [concat \
    [find_timing_paths -to $late_ends -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] \
    [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]
  set nets {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in {core_clk ring_clk}} continue
      if {[llength [get_pins -quiet -of_objects $net]] > 40} continue
      lappend nets [get_full_name $net]
    }
  }
  set nets [lsort -unique $nets]
  puts "port layers: [llength $nets] nets of late port paths on M6-M7"
  if {[llength $nets]} {
    top_net_layers [get_nets $nets] M6-M7
  }
  return [llength $nets]
}
