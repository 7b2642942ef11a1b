source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/lanes.tcl
source $::env(LEVEL_DIR)/geometry.tcl
source $::env(FLOW_COMMON)/straps.tcl

lassign [die_box] x0 y0 x1 y1
set start [expr {[port_logic_x0] + 0.5}]
set end [expr {$x1 - 0.5}]

# SOUTH: PHY PCS
# Receive and transmit bits alternate, valids in the middle, on M3 and M5
# tracks together in port order. The tracks (flow/common/tracks.tcl) keep both
# layers on the top's tracks in a mirrored copy too.
set phy {}
for {set bit 0} {$bit < 320} {incr bit} {
  if {$bit == 160} {
    lappend phy phy_rx_valid phy_tx_valid
  }
  lappend phy "phy_rx_flit\[$bit\]" "phy_tx_flit\[$bit\]"
}

# The field stays east of the SRAM columns (attempts reaching under the replay
# column overflowed below its lowest SRAM). On M3 alone it needs about 69.5 um
# of width. The M2-M5 via stacks under the straps stand on M3, so no pin takes
# a strap's track on either layer. Pins 0.252 um long, up to the first rail,
# give the router several via heights on each pin, so that neighbours can
# stagger their vias; field.tcl keeps the rows above the field free of cells
# for the same reason.
set straps [strap_spans [lindex [core_box] 0] $x1 $::strap_m5_offset $::strap_m5_pitch \
  $::strap_m5_width $::strap_m5_spacing]

# An M5 pin keeps two tracks clear of a strap. With one, the pin's wire and its
# V4 via broke M5 spacing at the strap's south end, 0.324 um up, and the
# router left 7 such markers (route run 9).
set pitch_m5 [lindex [track_pattern M5] 1]
set straps_m5 [lmap span $straps {list [expr {[lindex $span 0] - $pitch_m5}] [expr {[lindex $span 1] + $pitch_m5}]}]
set slots [concat [layer_slots M3 [free_tracks M3 $start $end $straps]] \
  [layer_slots M5 [free_tracks M5 $start $end $straps_m5]]]
spread_pins $phy south $slots 0.252

# EAST: SWITCH
# Slots 2 and 3 of each lane, as the switch's inputs and outputs 1 and 2 have them.
lassign [track_pattern M4] offset pitch
set height [expr {$y1 - $y0}]
set lane 0
foreach entry [lane_list] {
  lassign $entry to from
  edge_pin $to east M4 [lane_y $lane 2 $height $pitch $offset]
  if {$from ne ""} {
    edge_pin $from east M4 [lane_y $lane 3 $height $pitch $offset]
  }
  incr lane
}

# NORTH: REGISTERS, CLOCK, RESET, SCAN
set north [concat cfg_enable [bus_bits cfg_retry_timeout] [bus_bits cfg_n_reinit] \
  cfg_err_inject scan_en [bus_bits scan_in] rst_n clk [bus_bits scan_out] \
  ev_link_state[0] ev_link_state[1] ev_crc_err ev_seq_err ev_nack ev_timeout \
  ev_replay ev_discard]
spread_pins $north north [layer_slots M3 [free_tracks M3 $start $end]]
