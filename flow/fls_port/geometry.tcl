# GEOMETRY
# In um, as seen for u_port0 and u_port1: the SRAM columns stand on the west
# (outer) edge and the switch is to the east.

# SRAM COLUMNS
# Receive buffer on the edge, replay buffer inside it. The channel between the
# columns carries the receive buffer's pins, which face east, past the replay SRAMs.
set ::port_outer_master fakeregfile_64x64
set ::port_inner_master fakeram7_128x64
set ::port_channel 15.0
set ::port_halo 1.0

# Master size in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# West edge of the logic, east of the inner column and its halo
proc port_logic_x0 {} {
  set outer [lindex [master_size $::port_outer_master] 0]
  set inner [lindex [master_size $::port_inner_master] 0]
  return [expr {[lindex [core_box] 0] + $outer + $::port_channel + $inner + $::port_halo}]
}
