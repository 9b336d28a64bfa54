# Flat timing of dedup_top with the four engines as netlists, each level
# with its own extracted parasitics, func mode, at one corner a session
# (FLAT_CORNER): setup at SS and hold at FF. With several corners loaded in
# one session, clock latencies mix corners.

set corner $::env(FLAT_CORNER)
source flow/common.tcl

# The ECO's run names its own engine and output folders.
set engine_dir [expr {[info exists ::env(FLAT_ENGINE_DIR)] ? $::env(FLAT_ENGINE_DIR) : "build/dedup_engine"}]
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]

# netlists: the engine is read as a module, not as its abstract
read_verilog $engine_dir/final/final.v
read_verilog build/dedup_top/final/final.v
link_design -hier dedup_top

file mkdir $flat_dir/reports

# parasitics of each level, the engines under their instance paths
read_spef build/dedup_top/final/final.spef
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
foreach engine $engines {
  read_spef -path $engine $engine_dir/final/final.spef
}
report_parasitic_annotation -report_unannotated > $flat_dir/reports/annotation_$corner.rpt

# Drivers without parasitics may only be outputs that drive nothing.
set loaded {}
set handle [open $flat_dir/reports/annotation_$corner.rpt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  set pin [get_pins -quiet $line]
  if {$pin eq ""} { error "flat_timing: unparsed annotation line '$line'" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $line
  }
}
close $handle
if {[llength $loaded]} {
  error "flat_timing: [llength $loaded] loaded nets without parasitics, such as [lrange $loaded 0 4]"
}

# The ports count from the register that the top alone takes
# (flow/port_reference.tcl), not from a mean that the engines' registers
# would move.
source $flat_dir/reference_$corner.tcl
set ::clock_tree_built 1
read_sdc constraints/dedup_top.func.sdc
set_propagated_clock [all_clocks]

set reports $flat_dir/reports
set side [dict get {SS max FF min} $corner]
set name [dict get {SS setup FF hold} $corner]
report_worst_slack -$side -digits 1 > $reports/$name.rpt
report_tns -digits 1 > $reports/tns_$corner.rpt
report_checks -path_delay $side -group_path_count 10 -digits 1 > $reports/${name}_paths_$corner.rpt
report_checks -path_delay $side -format full_clock_expanded -group_path_count 3 -digits 1 > $reports/${name}_clock_$corner.rpt

# paths that cross an engine's boundary, each way
# The clock pins are left out, since every path's clock passes them.
set engine_outputs {}
set engine_inputs {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {[regexp {/(core|ring)_clk$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "output"} {
      lappend engine_outputs $pin
    } else {
      lappend engine_inputs $pin
    }
  }
}
if {![llength $engine_outputs] || ![llength $engine_inputs]} {
  error "flat_timing: no boundary pins found"
}
foreach {way pins} [list from_engines $engine_outputs to_engines $engine_inputs] {
  report_checks -path_delay $side -through $pins -group_path_count 10 -digits 1 \
    > $reports/boundary_${name}_${way}_$corner.rpt
  report_checks -path_delay $side -through $pins -format full_clock_expanded \
    -group_path_count 2 -digits 1 > $reports/boundary_${name}_${way}_clock_$corner.rpt
}

# skew at the partition boundary
# The port budgets of both levels count from their own mean clock arrival,
# so the registers on the two sides of each engine's ports must be clocked
# together. The mean arrival of each side is compared with the limit.
proc arrival {clock_pin} {
  with_output_to_variable text { report_arrival -digits 3 $clock_pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flat_timing: no rising core_clk arrival at [get_full_name $clock_pin]"
  }
  expr {($early + $late) / 2.0}
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 34.0}]
set worst_skew 0.0
set handle [open $reports/boundary_skew_$corner.rpt w]
puts $handle [format "%-11s %8s %8s %8s %6s %6s" engine inside outside skew regs_in regs_out]
foreach engine $engines {
  set inside {}
  set outside {}
  foreach pin [get_pins $engine/*] {
    set name [get_full_name $pin]
    if {[regexp {/(core|ring)_clk$|/(engine_id|scan_en|test_mode|core_rst_n|ring_rst_n)} $name]} continue
    if {[regexp {/ring_|/scan_(in|out)\[11\]$} $name]} continue
    if {[get_property $pin direction] eq "output"} {
      lappend inside {*}[get_fanin -to $pin -startpoints_only -flat]
      lappend outside {*}[get_fanout -from $pin -endpoints_only -flat]
    } else {
      lappend outside {*}[get_fanin -to $pin -startpoints_only -flat]
      lappend inside {*}[get_fanout -from $pin -endpoints_only -flat]
    }
  }
  set inside_pins {}
  set outside_pins {}
  foreach pin [register_clock_pins [concat $inside $outside]] {
    if {[string match $engine/* [get_full_name $pin]]} {
      lappend inside_pins $pin
    } else {
      lappend outside_pins $pin
    }
  }
  if {![llength $inside_pins] || ![llength $outside_pins]} {
    error "flat_timing: no boundary registers found at $engine"
  }
  set inside_mean [mean [lmap pin $inside_pins {arrival $pin}]]
  set outside_mean [mean [lmap pin $outside_pins {arrival $pin}]]
  set skew [expr {$inside_mean - $outside_mean}]
  set worst_skew [expr {max($worst_skew, abs($skew))}]
  puts $handle [format "%-11s %8.1f %8.1f %8.1f %6d %6d" $engine $inside_mean $outside_mean $skew \
    [llength $inside_pins] [llength $outside_pins]]
}
puts $handle [format "worst %.1f ps, limit %.1f ps" $worst_skew $skew_limit]
close $handle
if {$worst_skew > $skew_limit} {
  error "flat_timing: boundary skew $worst_skew ps over the limit of $skew_limit ps"
}

# clock latency at the top's interfaces
# Each register counts midway between its early and late arrival, as the
# port budgets do. The ring's output registers are those of the last
# engine, so registers inside an engine are counted apart. The reference
# registers that the top's budgets count from are listed last.
proc latency {clock clock_pin} {
  with_output_to_variable text { report_arrival -digits 3 $clock_pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flat_timing: no rising $clock arrival at [get_full_name $clock_pin]"
  }
  expr {($early + $late) / 2.0}
}

set interfaces {
  ingress core_clk {s_axis_*}
  egress core_clk {m_axis_*}
  ring ring_clk {ring_in_* ring_out_*}
}
set handle [open $reports/interface_latency_$corner.rpt w]
puts $handle "clock latency from the clock ports at $corner (ps)"
puts $handle [format "%-10s %-7s %-9s %9s %7s %8s %8s %8s" interface ports clock registers engines min mean max]
foreach {interface clock patterns} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} continue
    set ends {}
    foreach port $ports {
      if {$direction eq "output"} {
        lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
      } else {
        lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
      }
    }
    set clock_pins [register_clock_pins $ends]
    if {![llength $clock_pins]} {
      error "flat_timing: no registers found at the $interface ${direction}s"
    }
    set times [lmap pin $clock_pins {latency $clock $pin}]
    set inside [llength [lsearch -all [lmap pin $clock_pins {get_full_name $pin}] u_engine_*]]
    puts $handle [format "%-10s %-7s %-9s %9d %7d %8.1f %8.1f %8.1f" $interface [dict get {input in output out} $direction] \
      $clock [llength $times] $inside [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
}
foreach clock {core_clk ring_clk} {
  set time [latency $clock [get_pins [dict get $::port_reference_pins $clock]]]
  puts $handle [format "%-10s %-7s %-9s %9d %7d %8.1f %8.1f %8.1f" reference - $clock 1 0 $time $time $time]
}
close $handle
