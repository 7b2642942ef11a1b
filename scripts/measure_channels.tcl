set root [file normalize [file join [file dirname [info script]] ..]]
set channel_limit 12.0
set reserve_share 0.10
set strip_height 20.0

# INPUTS
# TOP_ODB, else the top's newest database under build/flow in the flow variant
# REVISION (base, the default, or narrow); TOP_SDC names the clock ports
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : ""}]
if {$odb eq ""} {
  set found [glob -nocomplain [file join $root build flow fls_top results asap7 fls_top $revision {[0-9]_*.odb}]]
  set odb [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $found] end]
}
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : [file join $root constraints fls_top.sdc]}]
set failures {}

# Micron value of a database length
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Clock ports named by create_clock in the SDC
proc clock_ports {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set names {}
  foreach {- name} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Partition instances of the top, west to east
proc partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Whether two boxes share some height
proc beside {first second} {
  return [expr {[$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

# Names of the objects that reach east of x
proc east_of {entries x} {
  set names {}
  foreach {name east} $entries {
    if {$east > $x} {
      lappend names $name
    }
  }
  return $names
}

if {$odb eq "" || ![file readable $odb]} {
  puts "top database: none ($odb)"
  puts "measure_channels: FAIL (no top database)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "database: [file normalize $odb]"

# CHANNELS
# Gap between neighbours in the row. Partitions that share no height have no channel.
set row [partitions $block]
if {[llength $row] < 2} {
  lappend failures "[llength $row] partition instances"
}
set row_top 0.0
for {set index 0} {$index < [llength $row]} {incr index} {
  set west [lindex $row $index]
  set row_top [expr {max($row_top, [um [[$west getBBox] yMax]])}]
  if {$index == [llength $row] - 1} {
    break
  }
  set east [lindex $row [expr {$index + 1}]]
  if {![beside [$west getBBox] [$east getBBox]]} {
    lappend failures "[$west getName] and [$east getName] share no height"
    continue
  }
  set width [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  set ok [expr {$width >= 0.0 && $width <= $channel_limit}]
  puts [format "channel %-9s %-9s %6.3f um  (at most %.0f)  %s" [$west getName] [$east getName] \
    $width $channel_limit [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} {
    lappend failures [format "channel %s-%s %.3f um" [$west getName] [$east getName] $width]
  }
}

# The channel over the row reaches up to the north strip, which is the
# specification's 20 um under the die's north edge.
set strip_bottom [expr {[um [$die yMax]] - $strip_height}]
set width [expr {$strip_bottom - $row_top}]
set ok [expr {$width >= 0.0 && $width <= $channel_limit}]
puts [format "channel %-9s %-9s %6.3f um  (at most %.0f)  %s" row north_strip $width $channel_limit \
  [expr {$ok ? "ok" : "FAIL"}]]
if {!$ok} {
  lappend failures [format "channel under the north strip %.3f um" $width]
}

# Top logic of the strip placed below it: shown, not judged
set below 0
set lowest $strip_bottom
foreach inst [$block getInsts] {
  if {[string match u_local/* [$inst getName]] && [um [[$inst getBBox] yMin]] < $strip_bottom} {
    incr below
    set lowest [expr {min($lowest, [um [[$inst getBBox] yMin]])}]
  }
}
puts [format "north strip from y %.3f um: %d u_local cells below it, lowest at y %.3f um" \
  $strip_bottom $below $lowest]

# EAST RESERVE
# The narrow revision has ceded it, and has none to keep free.
if {$revision eq "narrow"} {
  puts "east reserve: none in the narrow revision, die [format %.3f [um [$die dx]]] um wide"
  if {[llength $failures] > 0} {
    puts "measure_channels: FAIL ([join $failures {; }])"
    exit 1
  }
  puts "measure_channels: PASS"
  exit 0
}
set reserve_x [expr {[um [$die xMax]] - $reserve_share * [um [$die dx]]}]
puts [format "east reserve: x %.3f to %.3f um (east %.0f%% of %.3f um)" \
  $reserve_x [um [$die xMax]] [expr {100 * $reserve_share}] [um [$die dx]]]

set entries {}
foreach inst $row {
  lappend entries [$inst getName] [um [[$inst getBBox] xMax]]
}
set inside [east_of $entries $reserve_x]
puts "  partitions: [llength $inside] [lrange $inside 0 4]"
if {[llength $inside]} { lappend failures "[llength $inside] partitions in the reserve" }

# Pins of the block, by name pattern
proc pin_entries {block patterns} {
  set entries {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend entries [$bterm getName] [um [[$bterm getBBox] xMax]]
      }
    }
  }
  return $entries
}

set phy [pin_entries $block {phy*}]
set inside [east_of $phy $reserve_x]
puts "  PHY pins: [llength $inside] of [expr {[llength $phy] / 2}] [lrange $inside 0 4]"
if {[llength $phy] == 0} { lappend failures "no PHY pins found" }
if {[llength $inside]} { lappend failures "[llength $inside] PHY pins in the reserve" }

set clocks [clock_ports $sdc]
set clock_pins [pin_entries $block $clocks]
set inside [east_of $clock_pins $reserve_x]
puts "  clock pins: [llength $inside] of [expr {[llength $clock_pins] / 2}] ($clocks) [lrange $inside 0 4]"
if {[llength $clock_pins] != [llength $clocks] * 2 || [llength $clocks] == 0} {
  lappend failures "clock ports {$clocks} of the SDC not all found"
}
if {[llength $inside]} { lappend failures "[llength $inside] clock pins in the reserve" }

set repeaters {}
foreach inst [$block getInsts] {
  if {[string match u_rep_* [$inst getName]]} {
    lappend repeaters [$inst getName] [um [[$inst getBBox] xMax]]
  }
}
set inside [east_of $repeaters $reserve_x]
puts "  repeater cells: [llength $inside] of [expr {[llength $repeaters] / 2}] [lrange $inside 0 2]"
if {[llength $repeaters] == 0} { lappend failures "no u_rep_* cells found" }
if {[llength $inside]} { lappend failures "[llength $inside] repeater cells in the reserve" }

# VERDICT
if {[llength $failures] > 0} {
  puts "measure_channels: FAIL ([join $failures {; }])"
  exit 1
}
puts "measure_channels: PASS"
