source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/pins.tcl

# START
# Base's placed database: its netlist with the chains as base stitched them,
# before the tree and the hold repair.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row 0.27

# Cell and tap area of a database in um2, leaving out fill and the hold
# buffers that the resizer names hold<N>
proc used_area {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [$master getName]]} {
      set hold [expr {$hold + $size}]
      continue
    }
    set area [expr {$area + $size}]
  }
  odb::dbDatabase_destroy $db
  return [list $area $hold]
}

# OUTLINE
# The switch keeps its width and its place in the row, so the channels to
# ports 1 and 2 stay as they are. The core height holds base's routed cells
# at the revision's utilization, without base's hold buffers, which the
# narrow tree is built to do without.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [used_area $::env(ECO_BASE_FINAL_ODB)] used hold
set utilization $::env(ECO_UTILIZATION)
set core_height [expr {$row * ceil($used / ($utilization * ($core_x1 - $core_x0)) / $row)}]
set height [expr {$core_height + 2 * $row}]
utl::info FLW 960 [format "narrow outline: base cells %.1f um2 (hold buffers %.1f um2 left out), %.3f x %.3f um for %.0f%%" \
  $used $hold [expr {$die_x1 - $die_x0}] $height [expr {100 * $utilization}]]

# CLEARING
# Rows, tracks, supply wires, taps and pins follow the outline, so they are
# made again; every cell is placed again.
foreach row_object [$block getRows] {
  odb::dbRow_destroy $row_object
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  } elseif {![$master isBlock]} {
    $inst setPlacementStatus NONE
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# FLOORPLAN
initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $height}]] \
  -core_area [list $core_x0 [expr {$die_y0 + $row}] $core_x1 [expr {$die_y0 + $row + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FOOTPRINT_TCL)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force [file rootname $::env(ECO_START_ODB)].sdc $::env(RESULTS_DIR)/2_floorplan.sdc
