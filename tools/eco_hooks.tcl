# ECO steps that need options of the layout tool's own

# Setup repair of the failing paths alone: cells of paths that meet are
# neither resized nor moved, so the frozen layout stays as it is there.
proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves
}

proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves
}

# rounds of repair on extracted wires, each routed again, with the same
# bounds as above and no moves of late nets onto other layers
proc eco_routed_repair {rules rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules" -repair_args {-few_cells -skip_cell_moves} \
    -hold_args {-skip_cell_moves} -skip_layers
}
