
# The ECO starts from the frozen engine's final database and keeps its
# ports, pin shapes, pin order and outline.
[frozen]
start = "build/dedup_engine/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "normalized chunking is added as an ECO on the frozen engine, whose abstract the top was built with"

# Normalized chunking narrows the chunk-length spread: the standard
# deviation with NORMAL 640, MASK2 7 bits and MASK 11 bits, over that of
# the default mask alone, on the same data (the bench's ring run).
[[goal]]
figure = "bench_normal_spread_ratio"
max = 0.6
