# Parasitics of one level's final layout, for flat timing. ASAP7 has one
# set of extraction rules, so one SPEF serves every corner.

set level $::env(LEVEL)
if {$level eq "dedup_top"} {
  source flow/dedup_top/corners.tcl
} else {
  source flow/common.tcl
}
read_db build/$level/final/final.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/final/final.spef
