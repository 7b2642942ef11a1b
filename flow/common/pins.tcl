# Offset and pitch in um of a layer's tracks across its routing direction
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Die outline in um: x0 y0 x1 y1
proc die_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# Core outline in um: x0 y0 x1 y1
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

# Pin length along its wire, long enough for the layer's minimum area
proc pin_length {layer_name} {
  if {$layer_name eq "M3"} {
    return 0.072
  }
  return 0.096
}

# Pin width, the layer's minimum
proc pin_width {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place one pin on an edge (north south east west) at a position along it
proc edge_pin {name edge layer position {length {}}} {
  lassign [die_box] x0 y0 x1 y1
  set width [pin_width $layer]
  if {$length eq ""} {
    set length [pin_length $layer]
  }
  switch $edge {
    south { set location [list $position $y0]; set size [list $width $length] }
    north { set location [list $position $y1]; set size [list $width $length] }
    west  { set location [list $x0 $position]; set size [list $length $width] }
    east  { set location [list $x1 $position]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Track positions of a layer within a span, skipping spans held by supply straps
proc free_tracks {layer_name start end {blocked {}}} {
  lassign [track_pattern $layer_name] offset pitch
  set first [expr {int(ceil(($start - $offset) / $pitch))}]
  set tracks {}
  for {set index $first} {$offset + $index * $pitch <= $end} {incr index} {
    set position [expr {$offset + $index * $pitch}]
    set free 1
    foreach span $blocked {
      lassign $span low high
      if {$position > $low - $pitch && $position < $high + $pitch} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Spans of the vertical supply straps on a layer, from the strap settings.
# pdngen puts the first strap's centre line at the offset.
proc strap_spans {start end offset pitch width spacing} {
  set spans {}
  for {set x [expr {$start + $offset}]} {$x < $end} {set x [expr {$x + $pitch}]} {
    lappend spans [list [expr {$x - $width / 2}] [expr {$x + 1.5 * $width + $spacing}]]
  }
  return $spans
}

# Tracks of one layer as {position layer} slots
proc layer_slots {layer_name positions} {
  return [lmap position $positions {list $position $layer_name}]
}

# Spread pins evenly over {position layer} slots, in the order given
proc spread_pins {names edge slots {length {}}} {
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    utl::error FLW 920 "pins: $count pins on the $edge edge, only $available tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]] position layer
    edge_pin [lindex $names $index] $edge $layer $position $length
  }
}

# Bit names of a bus port as the netlist has it, lowest bit first
proc bus_bits {name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {[string first $prefix $pin] == 0} {
      set bit [string range $pin [string length $prefix] end-1]
      if {[string is integer -strict $bit]} {
        lappend bits [list $bit $pin]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}
