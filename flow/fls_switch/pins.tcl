source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/lanes.tcl
source $::env(FLOW_COMMON)/straps.tcl

lassign [die_box] x0 y0 x1 y1
lassign [track_pattern M4] offset pitch
set height [expr {$y1 - $y0}]

# Lane pins of one fabric port on a side edge, in the slots given
proc switch_lane_pins {edge port slot_to slot_from height pitch offset} {
  set lane 0
  foreach entry [lane_list] {
    lassign $entry - - to from
    if {$to ne ""} {
      edge_pin [format $to $port] $edge M4 [lane_y $lane $slot_to $height $pitch $offset]
    }
    if {$from ne ""} {
      edge_pin [format $from $port] $edge M4 [lane_y $lane $slot_from $height $pitch $offset]
    }
    incr lane
  }
}

# Lane pins of a far port (0 or 3), on M6 tracks clear of the M6 straps, in
# lane order. That port's buses reach the switch over its neighbour on M6 at
# the top, so they stay on M6 to the pin (placement run 3 of the top overflowed
# 815 tracks where they dropped to M4 beside the near port's lane wires).
proc switch_far_pins {edge port} {
  lassign [die_box] x0 y0 x1 y1
  set names {}
  foreach entry [lane_list] {
    lassign $entry - - to from
    foreach name [list $to $from] {
      if {$name ne ""} {
        lappend names [format $name $port]
      }
    }
  }
  set straps [strap_spans [lindex [core_box] 1] $y1 $::strap_m6_offset $::strap_m6_pitch \
    $::strap_m6_width $::strap_m6_spacing]
  set tracks [free_tracks M6 [expr {$y0 + $::lane_margin}] [expr {$y1 - $::lane_margin}] $straps]
  spread_pins $names $edge [layer_slots M6 $tracks]
}

# WEST: PORTS 0 AND 1
# Port 1 abuts across one channel and meets slots 2 and 3, which are the port
# partition's own; port 0 comes over port 1 through its repeaters, on M6.
switch_far_pins west 0
switch_lane_pins west 1 2 3 $height $pitch $offset

# EAST: PORTS 2 AND 3
# Ports 2 and 3 are mirrored copies, so their pins keep the same heights.
switch_lane_pins east 2 2 3 $height $pitch $offset
switch_far_pins east 3

# NORTH: LOCAL PORT, REGISTERS, CLOCK, SCAN
# Local flit bits alternate in and out, control and clock in the middle, on
# M3 tracks and on M5 tracks clear of the supply straps.
set local {}
for {set bit 0} {$bit < 288} {incr bit} {
  if {$bit == 144} {
    set local [concat $local in4_req_valid [bus_bits in4_req_vn] [bus_bits in4_req_dst] \
      in4_grant_valid [bus_bits in4_grant_vn] in4_valid out4_valid out4_hold out4_up \
      out4_discard [bus_bits out4_crd_inc] rst_n clk scan_en \
      [bus_bits scan_in] [bus_bits scan_out] [bus_bits cfg_node_id] \
      [bus_bits cfg_route]]
  }
  lappend local "in4_flit\[$bit\]" "out4_flit\[$bit\]"
}
set start [expr {$x0 + 0.5}]
set end [expr {$x1 - 0.5}]
set straps [strap_spans [lindex [core_box] 0] $x1 $::strap_m5_offset $::strap_m5_pitch \
  $::strap_m5_width $::strap_m5_spacing]
set slots [concat [layer_slots M3 [free_tracks M3 $start $end]] \
  [layer_slots M5 [free_tracks M5 $start $end $straps]]]
spread_pins $local north $slots
