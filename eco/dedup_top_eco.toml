
# The top's database is the frozen one; only the engine's GDS and views
# are the ECO's.
[frozen]
start = "build/dedup_top/final/final.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the ECO changes the engine master only, and the top database stays as frozen"

# Normalized chunking narrows the chunk-length spread: the standard
# deviation with NORMAL 640, MASK2 7 bits and MASK 11 bits, over that of
# the default mask alone, on the same data (the bench's ring run).
[[goal]]
figure = "bench_normal_spread_ratio"
max = 0.6
