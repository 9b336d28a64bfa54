# Scan insertion on the database: flop swap after the floorplan, chain stitch after a first global placement
#
# ASAP7's scan flops have only QN, so a chain inverts at every flop: SI of
# each flop reads QN of the one before. Flops of the reset and bit
# synchronizers (instances u_*reset_sync* and u_sync_*) stay plain and off
# the chains.

proc scan_is_synchronizer {name} {
  regexp {(^|\.)(u_[^.]*reset_sync[^.]*|u_sync_[^.]*)\.} $name
}

proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} continue
    set name [$inst getName]
    if {[scan_is_synchronizer $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} { error "scan: no scan twin for $master_name" }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    if {$dont_touch} { $inst setDoNotTouch 1 }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"
  return $swapped
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "scan: no port $port_name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Hands an output port over to the chain's last net, removing the tie cell
# that held it at 0 in the RTL.
proc scan_drive_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr readers }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# chains: a list of {clock_port {index ..}}; scan_in[index] feeds a chain
# and scan_out[index] ends it. Flops are dealt to chains by x, and each
# chain runs in serpentine bands up the block. A report file, if named,
# gets each chain's length and the clock ports of its flops as JSON.
proc scan_stitch {chains {max_length 2000} {band 2.7} {report_file ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend domains $root $inst
  }
  set report {}
  set records {}
  foreach chain_spec $chains {
    lassign $chain_spec clock indexes
    if {![dict exists $domains $clock]} { error "scan: no scan flops on $clock" }
    set flops [dict get $domains $clock]
    dict unset domains $clock
    set count [llength $indexes]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    if {$per_chain > $max_length} {
      error "scan: $clock has [llength $flops] flops, over $max_length a chain on $count chains"
    }
    set placed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      set ordered {}
      foreach item $strip {
        lassign $item x y inst
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
      }
      # lsort is stable, so the row sort keeps the order within each row
      set ordered [lsort -integer -index 1 $ordered]
      set ordered [lsort -integer -index 0 $ordered]
      set index [lindex $indexes $chain]
      set net [scan_port_net $block "scan_in\[$index\]"]
      foreach item $ordered {
        set inst [lindex $item 2]
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
      }
      scan_drive_port $block "scan_out\[$index\]" $net
      lappend report "$clock chain $index: [llength $ordered] flops"
      set chain_clocks {}
      foreach item $ordered {
        lappend chain_clocks "\"[scan_clock_root [[[lindex $item 2] findITerm CLK] getNet]]\""
      }
      lappend records [format {{"name": "scan_%s", "length": %d, "clocks": [%s]}} \
        $index [llength $ordered] [join [lsort -unique $chain_clocks] ", "]]
    }
  }
  if {[dict size $domains]} { error "scan: flops on clocks without chains: [dict keys $domains]" }
  foreach line $report { puts "scan: $line" }
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle "\[\n  [join $records ",\n  "]\n\]"
    close $handle
  }
}
