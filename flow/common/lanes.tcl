# BIT LANES
# The port's inner edge and the switch's west and east edges share them. Lane n carries bit n of the flit buses in both directions, so a port pin and
# the switch pin it meets sit at the same height. Control bits take the middle
# lanes, beside the switch allocator.

# CONTROL BITS
# Each entry: the port pin towards the switch, then the port pin from it.
# Switch names follow with the input or output number put in for %d.
set ::lane_to_switch {
  {sw_out_req_valid     in%d_req_valid}
  {sw_out_req_vn[0]     in%d_req_vn[0]}
  {sw_out_req_vn[1]     in%d_req_vn[1]}
  {sw_out_req_dst[0]    in%d_req_dst[0]}
  {sw_out_req_dst[1]    in%d_req_dst[1]}
  {sw_out_req_dst[2]    in%d_req_dst[2]}
  {sw_out_req_dst[3]    in%d_req_dst[3]}
  {sw_out_req_dst[4]    in%d_req_dst[4]}
  {sw_out_valid         in%d_valid}
  {sw_hold              out%d_hold}
  {sw_up                out%d_up}
}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend ::lane_to_switch [list "sw_crd_inc\[$bit\]" "out%d_crd_inc\[$bit\]"]
}
set ::lane_from_switch {
  {sw_grant_valid       in%d_grant_valid}
  {sw_grant_vn[0]       in%d_grant_vn[0]}
  {sw_grant_vn[1]       in%d_grant_vn[1]}
  {sw_in_valid          out%d_valid}
  {{}                   out%d_discard}
}

set ::lane_flit_bits 288
set ::lane_slots 4
set ::lane_margin 1.0

# List of lanes; each is {port_to port_from switch_to switch_from}
proc lane_list {} {
  set half [expr {$::lane_flit_bits / 2}]
  set lanes {}
  for {set bit 0} {$bit < $half} {incr bit} {
    lappend lanes [lane_flit $bit]
  }
  set count [llength $::lane_to_switch]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $::lane_to_switch $index] port_to switch_to
    lassign [lindex $::lane_from_switch $index] port_from switch_from
    lappend lanes [list $port_to $port_from $switch_to $switch_from]
  }
  for {set bit $half} {$bit < $::lane_flit_bits} {incr bit} {
    lappend lanes [lane_flit $bit]
  }
  return $lanes
}

# One flit lane
proc lane_flit {bit} {
  return [list "sw_out_flit\[$bit\]" "sw_in_flit\[$bit\]" \
    "in%d_flit\[$bit\]" "out%d_flit\[$bit\]"]
}

# Height of a slot in a lane, snapped to the track grid
proc lane_y {lane slot height pitch offset} {
  if {![info exists ::lane_count]} {
    set ::lane_count [llength [lane_list]]
  }
  set lanes $::lane_count
  set step [expr {($height - 2 * $::lane_margin) / $lanes}]
  set y [expr {$::lane_margin + $step * ($lane + ($slot + 0.5) / $::lane_slots)}]
  return [snap $y $pitch $offset]
}

# Nearest track to a coordinate
proc snap {value pitch offset} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}
