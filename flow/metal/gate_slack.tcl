# Slack through the forced-miss gating point of the engine's index shard,
# at one corner (SLACK_CORNER: SS for setup, FF for hold), on a routed
# database with its sign-off parasitics.
#   SLACK_DATABASE  routed database (.odb)
#   SLACK_SPEF      parasitics of that database at the corner
#   SLACK_NETS      nets to report through (space separated)
#   SLACK_REPORT    report file
# Each net gets its worst setup and hold path through it, the slack, and
# the driver's delay and load.

set corner $::env(SLACK_CORNER)
set vt_list {LVT SLVT}
source flow/common.tcl
read_db $::env(SLACK_DATABASE)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dedup_engine.func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(SLACK_REPORT) w]
puts $report "corner $corner, database $::env(SLACK_DATABASE), parasitics $::env(SLACK_SPEF)"
foreach name $::env(SLACK_NETS) {
  set net [get_nets $name]
  if {$net eq ""} {
    puts $report "net $name: not found"
    close $report
    error "gate_slack: no net $name"
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set pins [get_pins -of_objects $net -filter "direction == input"]
  foreach kind {max min} {
    set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "net $name $kind: no path"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "net %s %s slack %.1f ps (driver %s %s, %d loads)" $name $kind $slack \
      [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [llength $pins]]
  }
}
foreach name $::env(SLACK_NETS) {
  puts $report "\n=== $name, setup"
  close $report
  report_checks -through [get_nets $name] -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(SLACK_REPORT)
  report_checks -through [get_nets $name] -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(SLACK_REPORT)
  set report [open $::env(SLACK_REPORT) a]
}
close $report
