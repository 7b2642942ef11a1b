# BAND ROUTING
# The band under the partition row carries the PHY pins' vertical wires to
# their buffers and up to the ports. Left at full capacity, global routing
# took it as a horizontal way round the ports for the far ports' buses (488
# overflows in run 8, most at the foot of port 2), which belong on M6 over
# ports 1 and 2. M4 and M6 keep a tenth of their capacity along the band. A
# blockage would also cut the rails' via stacks to M7 (PDN-0179 in run 9).
set band_top 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
foreach layer {M4 M6} {
  set_global_routing_region_adjustment [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double($band_top) / $dbu}]] \
    -layer $layer -adjustment 0.9
}
