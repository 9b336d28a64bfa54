# Hand-off constraints of one level and mode, from its final database
# (folders and names from the HANDOFF_* variables of scripts/handoff.mk)

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
file mkdir $out

# kit views, recorded as they are read
# Every Liberty file that the level's stage reads is listed, so that the
# hand-off can name the kit's files instead of carrying them.
set kit_libs {}
rename read_liberty handoff_read_liberty
proc read_liberty {args} {
  set corner [expr {[set at [lsearch -exact $args -corner]] >= 0 ? [lindex $args $at+1] : "-"}]
  lappend ::kit_libs [list $corner [lindex $args end]]
  uplevel 1 [list handoff_read_liberty {*}$args]
}
set corners {SS TT FF}
if {$level eq "dedup_top"} {
  source flow/dedup_top/corners.tcl
} else {
  source flow/common.tcl
}
rename read_liberty {}
rename handoff_read_liberty read_liberty

set handle [open $out/$level.libs w]
foreach entry $kit_libs {
  puts $handle [join $entry " "]
}
close $handle

# constraints of the mode on the final database
# They are read ahead of the parasitics, as the final stage reads them,
# so that the port delays count from the same reference registers as the
# level's final reports.
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set handle [open $out/$level.$mode.figures w]
with_output_to_variable setup { report_worst_slack -max -digits 2 }
with_output_to_variable hold { report_worst_slack -min -digits 2 }
puts $handle [string trim $setup]
puts $handle [string trim $hold]
close $handle

# The port delays come out with their reference registers, which any SDC
# reader takes, and the title gives the units of the library.
write_sdc -digits 4 $out/$level.$mode.raw.sdc
set handle [open $out/$level.$mode.raw.sdc]
set body [read $handle]
close $handle
set handle [open $out/$level.$mode.sdc w]
puts $handle "# $level, [dict get {func functional shift {scan shift}} $mode] mode, from the final layout (times in ps, loads in fF)"
puts -nonewline $handle $body
close $handle
file delete $out/$level.$mode.raw.sdc
