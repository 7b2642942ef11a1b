source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# PARTITIONS
# Ports 2 and 3 are mirrored about their height, so their inner edge faces the
# switch. Each copy stands where its pins meet the top's tracks: y on the M4
# grid (0.048 um) and x on the M3 and M5 grids (0.144 um). A port is a whole
# number of 0.432 um steps wide and its M3 and M5 tracks lie at half a pitch
# (flow/common/tracks.tcl), so a mirrored copy on the same grid keeps its pins
# on the tracks too. The row stands on the band of PHY port buffers.
set row_y [expr {0.048 * ceil(($::top_margin + $::top_band) / 0.048)}]
dict for {name x} [top_partition_x] {
  set inst [$block findInst $name]
  set x [expr {0.144 * ceil($x / 0.144)}]
  if {$name in $::top_mirrored} {
    $inst setOrient MY
  } else {
    $inst setOrient R0
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set row_top [expr {$row_y + [top_row_height]}]

# Box in um of a placed partition
proc partition_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# REGIONS
# Each holds the cells of the instances named, and other cells may share it.
proc top_region {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match "$prefix/*" [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  utl::info FLW 903 "region $name: $count cells"
}

# Repeaters of ports 0 and 3 in the channels beyond ports 1 and 2
lassign [partition_box u_port0] - - west_x0
lassign [partition_box u_port1] west_x1
top_region channel_west [expr {$west_x0 + $::top_halo}] $row_y \
  [expr {$west_x1 - $::top_halo}] $row_top {u_rep_in0 u_rep_out0}
lassign [partition_box u_port2] - - east_x0
lassign [partition_box u_port3] east_x1
top_region channel_east [expr {$east_x0 + $::top_halo}] $row_y \
  [expr {$east_x1 - $::top_halo}] $row_top {u_rep_in3 u_rep_out3}

# Request stages of ports 0 and 3 in the channels beside the switch, at its
# request pins
lassign [partition_box u_port1] - - beside_west_x0
lassign [partition_box u_switch] beside_west_x1 - beside_east_x0
lassign [partition_box u_port2] beside_east_x1
top_region beside_switch_west [expr {$beside_west_x0 + $::top_halo}] $row_y \
  [expr {$beside_west_x1 - $::top_halo}] $row_top {u_req_stage0}
top_region beside_switch_east [expr {$beside_east_x0 + $::top_halo}] $row_y \
  [expr {$beside_east_x1 - $::top_halo}] $row_top {u_req_stage3}

# Local adapter in the north strip over ports 1 and 2 and the switch, with
# the stage of the route table beside the switch's configuration pins
lassign [partition_box u_port1] strip_x0
lassign [partition_box u_port2] - - strip_x1
top_region north_strip $strip_x0 [expr {$core_y1 - $::top_strip}] $strip_x1 $core_y1 {u_local u_cfg_stage}

# Registers in the east reserve
top_region east_reserve [expr {[top_reserve_x] + $::top_halo}] $row_y $core_x1 $core_y1 {u_regs}

source $::env(LEVEL_DIR)/pins.tcl
