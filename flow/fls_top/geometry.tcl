# GEOMETRY
# In um. One row of partitions stands on the band of PHY port buffers along
# the south edge, west to east, with channels between them; above the row, one
# channel for the
# local port's buses into the switch, then the north strip with the local
# adapter and the clock root; the east reserve holds the registers.
set ::top_row {u_port0 u_port1 u_switch u_port2 u_port3}
set ::top_mirrored {u_port2 u_port3}
set ::top_channel 10.0
set ::top_strip 20.0
# Band of PHY port buffers under the partition row: 24 rows, of which the
# partitions' row halo takes the upper 1 um. With ten, the PHY input hold
# buffers of run 7's tree left 17 port and hold buffers without a site. With
# twelve (runs 8 to 10), the eight free rows held a port's 642 buffers over
# about 22 um against its PHY pin field of about 31 um, and the PHY nets'
# sideways jogs overflowed global route 6,404 times in the band (run 10).
# Twenty free rows hold them on their pins' columns (global_place.tcl).
set ::top_band 6.48
set ::top_margin 1.08
set ::top_reserve 0.10
set ::top_halo 1.0

# Size in um of the master of an instance
proc instance_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# West edge of each partition, on the 0.432 um grid of sites and M5 tracks
proc top_partition_x {} {
  set x $::top_margin
  set places {}
  foreach name $::top_row {
    set x [expr {0.432 * ceil($x / 0.432 - 1e-9)}]
    dict set places $name $x
    set x [expr {$x + [lindex [instance_size $name] 0] + $::top_channel}]
  }
  return $places
}

# West edge of the east reserve
proc top_reserve_x {} {
  set last [lindex $::top_row end]
  return [expr {[dict get [top_partition_x] $last] + [lindex [instance_size $last] 0] + $::top_channel}]
}

# Height of the partition row
proc top_row_height {} {
  set height 0.0
  foreach name $::top_row {
    set height [expr {max($height, [lindex [instance_size $name] 1])}]
  }
  return $height
}
