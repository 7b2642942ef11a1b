source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(LEVEL_DIR)/geometry.tcl

# START
# Base's placed top, read as DEF over the narrow switch's LEF: the netlist
# with base's chains, the partitions where base put them, every pin at base's
# coordinates.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# OUTLINE
# The die keeps its west edge and height and loses the east 10% of its width,
# rounded down to the manufacturing grid.
lassign [die_box] x0 y0 base_x1 y1
set x1 [expr {$x0 + floor([[$block getDieArea] dx] * $::env(ECO_WIDTH_SHARE) / $grid + 1e-6) * $grid / $dbu}]
set core_x1 [expr {$x1 - $::top_margin}]
utl::info FLW 970 [format "narrow outline: %.3f x %.3f um, base %.3f x %.3f um" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$base_x1 - $x0}] [expr {$y1 - $y0}]]

# Every partition and every signal pin but the AHB pins must lie inside the
# new die. The supply pins are the grid's, which is made again.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) > $core_x1} {
    utl::error FLW 971 "[$inst getName] reaches x [expr {[$box xMax] / double($dbu)}] um, beyond the narrow core"
  }
}
set ahb {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      odb::dbBPin_destroy $bpin
    } elseif {[string match ahb_* $name]} {
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      lappend ahb [list $name $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      odb::dbBPin_destroy $bpin
    } elseif {[$box xMax] / double($dbu) > $x1} {
      utl::error FLW 972 "pin $name lies beyond the narrow die"
    }
  }
}

# CLEARING
# Rows, tracks, supply wires and taps follow the outline, so they are made
# again; the top's cells are placed again, the partitions stay.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach track_grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $track_grid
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
  } elseif {[$master isBlock]} {
    $inst setPlacementStatus FIRM
  } else {
    $inst setPlacementStatus NONE
  }
}

# FLOORPLAN
initialize_floorplan -die_area [list $x0 $y0 $x1 $y1] \
  -core_area [list [expr {$x0 + $::top_margin}] [expr {$y0 + $::top_margin}] $core_x1 [expr {$y1 - $::top_margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# The routing layers live in the database, which the flow sets at its
# floorplan and a DEF does not carry. Without them ECO run 1's global route
# used M8 and M9.
source $::env(FASTROUTE_TCL)

# AHB PINS
# On the new east edge in base's order, on base's layer and at base's pitch,
# the whole field raised by a whole number of tracks so that its top pin lies
# 1 um under the core's north edge. The late change asks for the order alone
# (requirements, Late change). The register block, whose reserve is gone,
# stands over port 3 (REGIONS below); at base's heights (72.5 to 112.1 um)
# the read data crossed about 130 um from it to its pins, and narrow ECO run
# 5's first placement read -219.7 ps at SS at ahb_hrdata (ideal clocks).
set ahb [lsort -real -index 2 $ahb]
set top_y [lindex $ahb end 2]
set ahb_layer [lindex $ahb end 1]
lassign [track_pattern $ahb_layer] - ahb_pitch
set ahb_shift [expr {$ahb_pitch * floor(($y1 - $::top_margin - 1.0 - $top_y) / $ahb_pitch)}]
foreach entry $ahb {
  lassign $entry name layer y
  edge_pin $name east $layer [expr {$y + $ahb_shift}]
}
utl::info FLW 973 [format "narrow outline: %d AHB pins moved to x %.3f um and %.3f um up" \
  [llength $ahb] $x1 $ahb_shift]

# REGIONS
# As in base, but the registers, whose reserve is gone, take the channel and
# strip over port 3: one box from port 3's top edge (past its halo) to the
# core's north edge, and from port 3's west edge to the core's east edge.
# ECO run 1 held them to the strip alone, a 20 um band 50 to 100 um from the
# pins, and the AHB read data missed its budget by 118.9 ps at placement.
# ECO run 4 gave them two boxes (the column east of port 3 and the strip over
# it): the global placer takes a region's bounding box (its log: region
# area 14,272 um2, which is port 3 and both boxes), put a third of the 2,977
# cells over port 3's top edge, and legalization piled them into the 10 um
# channel above it at 80% of its area (223.9 of 280 um2 in x 340 to 365 um),
# where the detailed route did not converge. A single box has no partition
# inside it.
# A region with no cells is left out: the placer diverges on an empty one
# (GPL-0304). Base's first-pass netlist has no request stages, for one.
proc top_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    utl::info FLW 975 "region $name: no cells of $prefixes, left out"
    return
  }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 974 "region $name: [llength $members] cells"
}

# Box in um of a placed partition
proc partition_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

lassign [core_box] - core_y0 - core_y1
lassign [partition_box u_port0] - row_y west_x0
set row_top [expr {$row_y + [top_row_height]}]
lassign [partition_box u_port1] west_x1 - beside_west_x0
lassign [partition_box u_switch] beside_west_x1 - beside_east_x0
lassign [partition_box u_port2] beside_east_x1 - east_x0
lassign [partition_box u_port3] east_x1

set strip_y0 [expr {$core_y1 - $::top_strip}]
top_region channel_west [list [list [expr {$west_x0 + $::top_halo}] $row_y [expr {$west_x1 - $::top_halo}] $row_top]] \
  {u_rep_in0 u_rep_out0}
top_region channel_east [list [list [expr {$east_x0 + $::top_halo}] $row_y [expr {$east_x1 - $::top_halo}] $row_top]] \
  {u_rep_in3 u_rep_out3}
top_region beside_switch_west [list [list [expr {$beside_west_x0 + $::top_halo}] $row_y \
  [expr {$beside_west_x1 - $::top_halo}] $row_top]] {u_req_stage0}
top_region beside_switch_east [list [list [expr {$beside_east_x0 + $::top_halo}] $row_y \
  [expr {$beside_east_x1 - $::top_halo}] $row_top]] {u_req_stage3}
lassign [partition_box u_port1] strip_x0
lassign [partition_box u_port2] - - strip_x1
top_region north_strip [list [list $strip_x0 $strip_y0 $strip_x1 $core_y1]] {u_local u_cfg_stage}
lassign [partition_box u_port3] port3_x0 - port3_x1
top_region registers [list [list $port3_x0 [expr {$row_top + $::top_halo}] $core_x1 $core_y1]] {u_regs}

# TAPS AND GRID
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/2_floorplan.sdc
