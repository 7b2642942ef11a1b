# PARTITION OUTLINE
# The height is the row of partitions at the top; the width gives the
# utilization that the level asks for, from the synthesized netlist.
source $::env(FLOW_COMMON)/scan.tcl

# Standard cell area, counting each plain flop at its scan flop's size
proc outline_cell_area {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set scan [scan_master_for $name]
    if {$scan ne ""} {
      set master [$db findMaster $scan]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Macro area
proc outline_macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Die and core from utilization, height and width step. The core keeps one
# step and one row off the die edge, so the edge rails stay whole.
proc outline_set {utilization height step} {
  set cells [outline_cell_area]
  set macros [outline_macro_area]
  set row 0.27
  set core_height [expr {$height - 2 * $row}]
  set core_width [expr {($cells + $macros) / ($utilization * $core_height)}]
  if {[info exists ::env(PARTITION_MIN_WIDTH)]} {
    set core_width [expr {max($core_width, $::env(PARTITION_MIN_WIDTH) - 2 * $step)}]
  }
  set core_width [expr {$step * ceil($core_width / $step)}]
  set width [expr {$core_width + 2 * $step}]
  utl::info FLW 901 [format "outline: cells %.1f um2, macros %.1f um2, %.3f x %.3f um" \
    $cells $macros $width $height]
  set ::env(DIE_AREA) "0 0 $width $height"
  set ::env(CORE_AREA) "$step $row [expr {$width - $step}] [expr {$height - $row}]"
}

# Width in steps of 0.432 um, a whole number of sites and of M5 tracks
outline_set $::env(PARTITION_UTILIZATION) $::env(PARTITION_HEIGHT) 0.432
