
# The ECO starts from the frozen engine's final database and keeps its
# ports, pin shapes, pin order and outline.
[frozen]
start = "build/dedup_engine/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "normalized chunking is added as an ECO on the frozen engine, whose abstract the top was built with"
