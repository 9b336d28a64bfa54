# The metal fix starts from the 1.1 ECO engine's final database and changes
# wires only: the same cells in the same places, and the same ports, pin
# shapes, pin order and outline.
[frozen]
start = "build/dedup_engine_eco/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the forced miss is a metal-only fix on spare cells of the ECO engine, whose base layers the chip keeps"
