# VT swap of the cells on paths that still miss after the routed repair
#
# Each such cell whose master is LVT or RVT takes the SLVT master of the
# same cell: the kit's LVT, RVT and SLVT cells differ only in their
# implant layers, so no cell moves and no wire changes. A cell whose own
# hold slack is below the hold bound keeps its master. Rounds go on while
# paths within the setup margin still have cells to swap. Margins are in
# the libraries' time unit (ps).
proc vt_swap_failing {setup_margin hold_bound rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $ends]} break
    set cells [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set swapped 0
    set kept 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
      }
      if {$drives_clock} continue
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} continue
      set hold_slack 1e9
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_slack} { set hold_slack $slack }
      }
      if {$hold_slack < $hold_bound} { incr kept; continue }
      $inst swapMaster $master
      incr swapped
    }
    puts "vt_swap: round $round, [llength $ends] ends within $setup_margin ps, $swapped cells to SLVT, $kept kept for hold"
    incr total $swapped
    if {!$swapped} break
  }
  puts "vt_swap: $total cells to SLVT"
}
