source $::env(FLOW_COMMON)/pins.tcl

lassign [die_box] x0 y0 x1 y1

# SOUTH: PHY PCS
# Each top pin stands directly under its port's pin, on the same layer.
foreach port {0 1 2 3} {
  set inst [[ord::get_db_block] findInst u_port$port]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match phy_* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    edge_pin [[lindex $bterms 0] getName] south $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

# NORTH: LOCAL PORT, CLOCK, RESET, TEST
# Local flit bits alternate in and out over the local adapter's strip, with
# the clock and test pins in the middle, over the switch.
set local {}
for {set bit 0} {$bit < 288} {incr bit} {
  if {$bit == 144} {
    set local [concat $local lcl_in_valid [bus_bits lcl_in_crd] lcl_rdy \
      fab_clk fab_rst_n scan_clk test_mode scan_en [bus_bits scan_in] [bus_bits scan_out] \
      lcl_peer_rdy lcl_out_valid [bus_bits lcl_out_crd]]
  }
  lappend local "lcl_in_flit\[$bit\]" "lcl_out_flit\[$bit\]"
}
lassign [partition_box u_port1] start
lassign [partition_box u_port2] - - end
set slots [concat [layer_slots M3 [free_tracks M3 $start $end]] \
  [layer_slots M5 [free_tracks M5 $start $end]]]
spread_pins $local north $slots

# EAST: AHB-LITE
set ahb [concat ahb_hsel [bus_bits ahb_haddr] [bus_bits ahb_htrans] ahb_hwrite \
  [bus_bits ahb_hsize] [bus_bits ahb_hwdata] ahb_hready [bus_bits ahb_hrdata] \
  ahb_hreadyout ahb_hresp]
set middle [expr {($y0 + $y1) / 2.0}]
spread_pins $ahb east [layer_slots M4 [free_tracks M4 [expr {$middle - 20}] [expr {$middle + 20}]]]
