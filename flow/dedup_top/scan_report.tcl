# Scan chains as stitched: a JSON list of chains with their lengths and clock ports

# The scan pins that a net reaches, through buffers and inverters that
# repair may have put on it.
proc scan_chain_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && $depth < 12 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_chain_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_report {indexes file_name} {
  set block [ord::get_db_block]
  set chains {}
  foreach index $indexes {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set ending ""
    while {$ending eq ""} {
      set loads [scan_chain_loads $net 0]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] > 1} { error "scan report: chain $index forks at [$net getName]" }
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        incr length
        if {$length > 100000} { error "scan report: chain $index loops" }
        lappend clocks [scan_clock_root [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $ports] >= 1} {
        set ending [lindex $ports 0 1]
      } else {
        error "scan report: chain $index ends at [$net getName] on no port"
      }
    }
    if {$ending ne "scan_out\[$index\]"} { error "scan report: chain $index ends on $ending" }
    set unique [lsort -unique $clocks]
    set quoted {}
    foreach clock $unique { lappend quoted "\"$clock\"" }
    lappend chains [format {{"name": "%s", "length": %d, "clocks": [%s]}} $index $length [join $quoted ", "]]
    puts "scan report: chain $index, $length flops on $unique"
  }
  set handle [open $file_name w]
  puts $handle "\[\n  [join $chains ",\n  "]\n\]"
  close $handle
}
