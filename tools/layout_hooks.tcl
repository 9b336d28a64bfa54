# Steps of the engine's layout that need commands or options of the layout tool's own

# clock tree with bounds on skew and slew, buffers only
proc block_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -no_inverters
}

# rounds of repair on extracted wires, each routed again
proc block_routed_repair {rules rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules"
}

# extracted parasitics handed to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
