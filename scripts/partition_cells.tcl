read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set out [open $::env(OUT) w]
puts $out [format "die %.4f %.4f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# CELLS AND MACROS
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out [format "%s %s %s %.4f %.4f %.4f %.4f %s" $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] - $x0) / $dbu}] [expr {([$box yMin] - $y0) / $dbu}] \
    [expr {([$box xMax] - $x0) / $dbu}] [expr {([$box yMax] - $y0) / $dbu}] \
    [expr {[$inst isPlaced] ? "placed" : "unplaced"}]]
}

# SUPPLY PINS
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "pin %s %s %.4f %.4f %.4f %.4f" [$net getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] - $x0) / $dbu}] [expr {([$box yMin] - $y0) / $dbu}] \
          [expr {([$box xMax] - $x0) / $dbu}] [expr {([$box yMax] - $y0) / $dbu}]]
      }
    }
  }
}
close $out
