# One "kind x0 y0 x1 y1" line a box, in database units
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Kind of an instance by its master
proc box_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $name]} { return tap }
  if {[string match SDFH* $name] || [string match DFF* $name]} { return flop }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  return logic
}

# Write one box
proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    put_box $out [box_kind [$inst getMaster]] [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  put_box $out blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    foreach bpin [$bterm getBPins] {
      put_box $out pin [$bpin getBBox]
    }
  }
}
close $out
