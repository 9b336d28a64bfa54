# Timing of one level and mode from its hand-off set alone, with the kit's
# Liberty files that the set's list names and nothing else

set set_dir $::env(HANDOFF_SET)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Liberty by corner
# A kit file is named from $FLOW_HOME, and any other name is a file of
# the set.
puts "handoff_read: liberty"
set libs {}
set handle [open $set_dir/lib/${level}_libraries.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line corner name
  if {[string match {$FLOW_HOME/*} $name]} {
    set file [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] $name]
  } elseif {[string match /* $name] || [string match *..* $name]} {
    error "handoff_read: $name lies outside the set"
  } else {
    set file $set_dir/$name
  }
  dict lappend libs $corner $file
}
close $handle
define_corners {*}[dict keys $libs]
dict for {corner files} $libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

puts "handoff_read: netlist"
read_verilog $set_dir/netlist/$level.v
link_design $level

# Every instance with a timing view, but the kit's fill and tap cells.
set seen {}
set unmodelled {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[get_lib_cells -quiet */$name] ne ""} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$} $name]} continue
  dict set unmodelled $name 1
}

puts "handoff_read: spef"
read_spef $set_dir/spef/$level.spef

puts "handoff_read: sdc"
set sdc_file $set_dir/sdc/$level.$mode.sdc
read_sdc $sdc_file
puts "handoff_read: timing"

# objects that the constraints name
# Each name is looked up again, so that a constraint that matched nothing
# fails here even where the reader only warned.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set missing {}
set names 0
foreach {-> kind list} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells) \{([^\}]*)\}\]} $text] {
  foreach name $list {
    incr names
    if {[$kind -quiet $name] eq ""} { dict set missing "$kind $name" 1 }
  }
}

# Drivers without parasitics may only be outputs that drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  set pin [get_pins -quiet $line]
  if {$pin eq ""} { set pin [get_ports -quiet $line] }
  if {$pin eq ""} { error "handoff_read: unparsed annotation line '$line'" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $line
  } else {
    incr unloaded
  }
}

with_output_to_variable setup { report_worst_slack -max -digits 2 }
with_output_to_variable hold { report_worst_slack -min -digits 2 }

# latency of the reference registers, midway between early and late
set references {}
foreach {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $name 1
}
set reference_lines {}
foreach name [dict keys $references] {
  foreach corner [dict keys $libs] {
    with_output_to_variable arrival { report_arrival -scene $corner -digits 3 [get_pins $name] }
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
      error "handoff_read: no rising clock arrival at $name"
    }
    lappend reference_lines [format "reference %s %s %.1f %s" $clock $corner [expr {($early + $late) / 2.0}] $name]
  }
}

set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle [string trim $setup]
puts $handle [string trim $hold]
puts $handle "names $names missing [dict size $missing] [lrange [dict keys $missing] 0 9]"
puts $handle "unmodelled [dict size $unmodelled] [dict keys $unmodelled]"
puts $handle "unannotated $unloaded loaded [llength $loaded] [lrange $loaded 0 9]"
foreach line $reference_lines {
  puts $handle $line
}
puts $handle "complete"
close $handle
