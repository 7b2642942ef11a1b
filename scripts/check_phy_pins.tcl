# Every PHY pin of the four port copies on the top's track of its layer.
# ODB names a top database (floorplan or later). CASE may name a file of moves
# ("instance dx_um" a line) applied first, to hold the check to a bad input.
# Prints CHECK PASS or CHECK FAIL, and exits 1 on a failure.

set ports {u_port0 u_port1 u_port2 u_port3}
set pins_per_port 642
set failures {}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "CHECK FAIL phy_pins: no database (ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BAD INPUT
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set file [open $::env(CASE)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> name dx]} {
      puts "CHECK FAIL phy_pins: unparsed case line '$line'"
      exit 1
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "CHECK FAIL phy_pins: case names no instance $name"
      exit 1
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $dbu)}] $y
    $inst setPlacementStatus $status
    puts "case: $name moved by $dx um"
  }
  close $file
}

# TOP TRACKS
foreach layer_name {M3 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    puts "CHECK FAIL phy_pins: $layer_name has no single vertical track pattern"
    exit 1
  }
  set tracks($layer_name) [$grid getGridPatternX 0]
  lassign $tracks($layer_name) origin count step
  puts [format "top %s tracks: offset %.3f um, pitch %.3f um" $layer_name \
    [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# PINS
foreach name $ports {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name missing"
    continue
  }
  set checked 0
  set off 0
  set layers [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match phy_* $pin]} {
      continue
    }
    set geometries [$iterm getGeometries]
    if {[llength $geometries] == 0} {
      lappend failures "$name/$pin has no shape"
      continue
    }
    foreach pair $geometries {
      lassign $pair layer box
      set layer_name [$layer getName]
      if {![info exists tracks($layer_name)]} {
        lappend failures "$name/$pin on $layer_name"
        continue
      }
      lassign $tracks($layer_name) origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set index [expr {($centre - $origin) / $step}]
      if {($centre - $origin) % $step != 0 || $index < 0 || $index >= $count} {
        incr off
        if {$off <= 3} {
          lappend failures [format "%s/%s on %s at x %.3f um, off the track by %.3f um" $name $pin \
            $layer_name [expr {double($centre) / $dbu}] [expr {double(($centre - $origin) % $step) / $dbu}]]
        }
      }
      dict incr layers $layer_name
    }
    incr checked
  }
  if {$checked != $pins_per_port} {
    lappend failures "$name has $checked PHY pins, not $pins_per_port"
  }
  if {$off > 0} {
    lappend failures "$name: $off PHY pins off the top's tracks"
  }
  puts "$name [$inst getOrient]: $checked PHY pins ([join [lmap {l n} $layers {format "%s %d" $l $n}] {, }]), $off off track"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "CHECK FAIL phy_pins: [llength $failures] findings"
  exit 1
}
puts "CHECK PASS phy_pins: [expr {[llength $ports] * $pins_per_port}] PHY pins of [llength $ports] copies on the top's M3 and M5 tracks"
