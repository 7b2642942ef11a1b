set root [file normalize [file join [file dirname [info script]] ..]]
set limit_pct 28.0
set copies {fls_port 4 fls_switch 1 fls_top 1}

# REVISION is base (default) or narrow: the flow variant whose databases count
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Newest database of a level in the revision's flow variant. The narrow
# revision keeps base's port partition, so the port is always base's.
proc latest_odb {root level} {
  set variant [expr {$level eq "fls_port" ? "base" : $::revision}]
  set found [glob -nocomplain [file join $root build flow $level results asap7 $level $variant {[0-9]_*.odb}]]
  if {[llength $found] == 0} {
    return ""
  }
  set ranked [lsort -command compare_stage $found]
  return [lindex $ranked end]
}

# Order of two databases: time written, then name
proc compare_stage {first second} {
  set order [expr {[file mtime $first] - [file mtime $second]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [file tail $first] [file tail $second]]
}

# Whether a master counts as a cell: no macro, fill, decap or tap
proc counted {master} {
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0
  }
  return [expr {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}

# Placed cells and SLVT cells of one database
proc count_level {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set name [$block getName]
  odb::dbDatabase_destroy $db
  return [list $name $cells $slvt $unplaced]
}

# INPUTS
# PORT_ODB, SWITCH_ODB and TOP_ODB, else each level's newest database under build/flow
set inputs {}
foreach {level variable} {fls_port PORT_ODB fls_switch SWITCH_ODB fls_top TOP_ODB} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : [latest_odb $root $level]}]
  dict set inputs $level $path
}

# COUNT
set failures {}
set all_cells 0
set all_slvt 0
dict for {level path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts [format "%-10s no database (%s)" $level $path]
    lappend failures "$level has no database"
    continue
  }
  lassign [count_level $path] name cells slvt unplaced
  if {$name ne $level} {
    lappend failures "$path holds $name, not $level"
  }
  if {$cells == 0 || $unplaced > 0} {
    lappend failures "$level: $cells cells, $unplaced unplaced"
  }
  set times [dict get $copies $level]
  incr all_cells [expr {$times * $cells}]
  incr all_slvt [expr {$times * $slvt}]
  puts [format "%-10s x%d  %6d cells  %5d SLVT  %5.2f%%  %s" $level $times $cells $slvt \
    [expr {$cells ? 100.0 * $slvt / $cells : 0.0}] [file normalize $path]]
}

# VERDICT
if {$all_cells > 0} {
  set share [expr {100.0 * $all_slvt / $all_cells}]
  puts [format "all levels   %6d cells  %5d SLVT  %5.2f%%  (limit %.0f%%)" $all_cells $all_slvt $share $limit_pct]
  if {$share > $limit_pct} {
    lappend failures [format "SLVT %.2f%% over %.0f%%" $share $limit_pct]
  }
}
if {[llength $failures] > 0} {
  puts "measure_slvt: FAIL ([join $failures {; }])"
  exit 1
}
puts "measure_slvt: PASS"
