set root [file normalize [file join [file dirname [info script]] ..]]

# TARGETS
# The requirements and the specification give each partition a target and no
# window. We allow 2 points either way, our own choice: at a fixed height that
# is about 2.8 um of the port's 72 um width or the switch's 64 um.
set targets {fls_port {base 52.0 narrow 52.0} fls_switch {base 46.0 narrow 51.0}}
set tolerance 2.0

# INPUTS
# PORT_ODB and SWITCH_ODB, else each partition's newest database under build/flow;
# REVISION is base (default) or narrow.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Newest database of a level in the revision's flow variant. The narrow
# revision keeps base's port partition, so the port is always base's.
proc newest_odb {root level} {
  set variant [expr {$level eq "fls_port" ? "base" : $::revision}]
  set found [glob -nocomplain [file join $root build flow $level results asap7 $level $variant {[0-9]_*.odb}]]
  return [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $found] end]
}

# Area in um2 of a master
proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Areas of cells, taps and macros of a block; fill and decap left out
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } else {
      set kind cells
    }
    dict set result $kind [expr {[dict get $result $kind] + [master_area $master $dbu]}]
  }
  return $result
}

# Utilization of one database in percent, with its line
proc measure {path level} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set name [$block getName]
  set parts [areas $block]
  odb::dbDatabase_destroy $db
  if {$name ne $level} {
    error "$path holds $name, not $level"
  }
  if {$core_area <= 0.0 || [dict get $parts cells] <= 0.0} {
    error "$path has no core or no cells"
  }
  set used [expr {[dict get $parts cells] + [dict get $parts taps] + [dict get $parts macros]}]
  set line [format "cells %.1f + taps %.1f + macros %.1f = %.1f um2 over core %.1f um2" \
    [dict get $parts cells] [dict get $parts taps] [dict get $parts macros] $used $core_area]
  return [list [expr {100.0 * $used / $core_area}] $line]
}

# MEASURE
set failures {}
if {$revision ni {base narrow}} {
  lappend failures "REVISION $revision is neither base nor narrow"
  set revision base
}
foreach {level variable} {fls_port PORT_ODB fls_switch SWITCH_ODB} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : [newest_odb $root $level]}]
  if {$path eq "" || ![file readable $path]} {
    puts [format "%-10s no database (%s)" $level $path]
    lappend failures "$level has no database"
    continue
  }
  if {[catch {measure $path $level} result]} {
    puts [format "%-10s cannot be measured: %s" $level $result]
    lappend failures "$level not measured"
    continue
  }
  lassign $result percent line
  set target [dict get $targets $level $revision]
  set ok [expr {abs($percent - $target) <= $tolerance}]
  puts [format "%-10s %5.1f%%  target %.0f%% (%s) within %.0f points: %s  %s" $level $percent \
    $target $revision $tolerance [expr {$ok ? "yes" : "no"}] [file normalize $path]]
  puts "           $line"
  if {!$ok} {
    lappend failures [format "%s %.1f%% against %.0f%%" $level $percent $target]
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "measure_utilization: FAIL ([join $failures {; }])"
  exit 1
}
puts "measure_utilization: PASS"
