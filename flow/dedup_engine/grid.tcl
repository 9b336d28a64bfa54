# dedup_engine power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
#
# The M5 straps stand at half the stock pitch, because the SRAM row draws
# most of the block's current through the M4 rails of the macros, which
# only M5 reaches.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply vias at the SRAM pin edges
# The SRAMs' M4 supply rails start 24 nm from the end of the signal pins on
# the same rows, so a macro-grid via at a rail's end puts M4 within 40 nm of
# the wire that reaches the pin (M4.S.2, which the router does not check).
# Such vias are removed; the rail keeps the other vias along its length.
proc remove_vias_near_macro_pins {min_gap_um} {
  set block [ord::get_db_block]
  set min_gap [expr {round($min_gap_um * [$block getDbUnitsPerMicron])}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M4"} continue
          set x0 [expr {$x + [$shape xMin]}]
          set x1 [expr {$x + [$shape xMax]}]
          set y0 [expr {$y + [$shape yMin]}]
          set y1 [expr {$y + [$shape yMax]}]
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$py1 <= $y0 || $py0 >= $y1} continue
            set gap [expr {max($x0 - $px1, $px0 - $x1)}]
            if {$gap >= $min_gap} continue
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
          break
        }
      }
    }
  }
  puts "removed $removed supply vias within $min_gap_um um of an SRAM pin on M4"
}

remove_vias_near_macro_pins 0.040
