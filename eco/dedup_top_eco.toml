
# The top's database is the frozen one; only the engine's GDS and views
# are the ECO's.
[frozen]
start = "build/dedup_top/final/final.odb"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the ECO changes the engine master only, and the top database stays as frozen"
