# Steps of the top's layout that need commands or options of the layout tool's own

# clock tree with a bound on skew and a slew limit at the registers
proc top_clock_tree {root_buffer buffers max_skew max_sink_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
    -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# nets held to a range of routing layers, by estimates, repair and routers
proc top_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# rounds of repair on extracted wires, each routed again
# The repair goes on past the worst end, so that every end below the margin
# is taken up to it, not only the worst.
proc top_routed_repair {rules setup_margin hold_margin drc_report} {
  set_opt_config -close_reachable 1
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
}

# opens and loose ends in the routed wires
proc top_check_wiring {} {
  check_wiring
}

# extracted parasitics handed to the timer
proc top_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
