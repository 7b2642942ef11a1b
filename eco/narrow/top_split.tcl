# SLEWS THAT NO DRIVER SIZE CLEARS, ON THE NARROW TOP'S ROUTED DATABASE
# After narrow ECO run 6b's setup ECO and its detour step, the routed
# narrow top kept 41 pins over the slew limit at SS, on three nets whose
# driver the setup ECO's slew repair (route_eco::mend_slews) could not size
# out of it ("no stronger size clears it"):
# - net5175, place4760 (BUFx5) to 57 loads, the clock gate enables of
#   u_local's entries, spread over 127 um of the north strip (x 131 to 258
#   um): 39 pins 81.5 ps over;
# - switch_out_flit[200] and one more: a partition pin buffer beside
#   u_switch (eco_pin_buffer_*, BUFx6f) to one repeater flop 85 um away
#   across port 1: 36.2 and 30.2 ps over.
# The narrow strip and channels are base's less the east 10%, and base's
# routed top has none such (top run 15b: slews pass at sign-off).
#
# Here each net over its limit whose driver is a buffer or an inverter is
# taken as route_eco::mend_slews takes it (the weakest stronger size of its
# family that clears it); where none clears it and the net has two loads or
# more, its loads are split: the half farther from the driver gets a buffer
# of the driver's master (or ECO_SPLIT_BUFFER if the driver is an
# inverter) at their centroid, on the nearest legal site. (On net5175, whose
# loads lie on both sides of the driver, that centroid falls next to the
# driver, at (204.25, 171.86) um; narrow ECO run 6c's slews cleared all the
# same, on half the pin load. A split by place into two groups would suit
# such a net better; not tried.) A net of one load
# is left to its size and listed. The nets of every new, resized or moved
# cell are routed again on guides of their own span (flow/common/detour.tcl's
# span_guides: the incremental global route detours in the narrow top), and
# the step fails on any marker. Detours that the later setup passes' routes
# left (flow/common/detour.tcl's test) are routed again with them. Run of its own through the flow's `run`
# target on 5_2_route.odb, which it writes again; reports/5_split.rpt lists
# each net and what was done.
set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only
set ::top_detour_procs_only 1
source $::env(FLOW_COMMON)/detour.tcl
unset ::top_detour_procs_only

namespace eval split {
  variable buffers 0
}

# A net's driver and load pins, as {driver loads} of STA pins
proc split::pins_of {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  return [list $driver $loads]
}

# A pin's place in dbu
proc split::place {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The far half of a net's loads: a buffer at their centroid drives them
proc split::split_net {name driver loads limit_pins} {
  variable buffers
  lassign [place $driver] dx dy
  set ranked {}
  foreach load $loads {
    lassign [place $load] x y
    lappend ranked [list [expr {hypot($x - $dx, $y - $dy)}] $load $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0.0
  set sy 0.0
  foreach item $far {
    set sx [expr {$sx + [lindex $item 2]}]
    set sy [expr {$sy + [lindex $item 3]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cx [expr {$sx / [llength $far] / $dbu}]
  set cy [expr {$sy / [llength $far] / $dbu}]
  set cell [get_property [$driver instance] ref_name]
  set master [expr {[string match BUF* $cell] ? $cell : $::env(ECO_SPLIT_BUFFER)}]
  set buffer eco_split_[incr buffers]
  set before [route_eco::slew_excess $limit_pins]
  insert_buffer -buffer_cell $master -net $name -load_pins [lmap item $far {lindex $item 1}] \
    -buffer_name $buffer -net_name ${buffer}_out -location [list $cx $cy]
  return [format "split: %s, %d loads, %.1f ps over: %s %s drives the far %d at (%.2f, %.2f) um" \
    $name [llength $loads] $before $buffer $master [llength $far] $cx $cy]
}

proc split::run {} {
  set ::env(FLS_REFERENCE_CORNER) slow
  set ::env(ECO_INPUT_HOLD_MARGIN) 0
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  set before [route_eco::snapshot]
  set drivers {}
  foreach entry [route_eco::slew_pins] {
    set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port] || \
        [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
      lappend lines "slew: [lindex $entry 0]: no cell drives it, left to the setup ECO's pin buffers"
      continue
    }
    dict lappend drivers [get_full_name $driver] $entry
  }
  dict for {name pins} $drivers {
    set driver [get_pins $name]
    set inst [$driver instance]
    set from [get_property $inst ref_name]
    set before_excess [route_eco::slew_excess $pins]
    set chosen ""
    foreach master [route_eco::stronger $from] {
      replace_cell $inst $master
      if {[route_eco::slew_excess $pins] < 0} {
        set chosen $master
        break
      }
    }
    if {$chosen ne ""} {
      lappend lines [format "slew: %s %s -> %s, %d pins, %.1f ps over before" \
        [get_full_name $inst] $from $chosen [llength $pins] $before_excess]
      continue
    }
    replace_cell $inst $from
    set net [get_nets -of_objects $driver]
    lassign [pins_of $net] driver loads
    if {[llength $loads] < 2} {
      lappend lines [format "slew: %s (%s), 1 load, %.1f ps over: no stronger size clears it, left" \
        [get_full_name $inst] $from $before_excess]
      continue
    }
    lappend lines [split_net [get_full_name $net] $driver $loads $pins]
  }
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set touched [route_eco::touched_nets $before]
  # Detours left by the routes of the setup ECO's later passes, found as
  # flow/common/detour.tcl finds them, go with the rest
  set detours [detour_nets $route_eco::spef $::env(ECO_DETOUR_RATIO) $::env(ECO_DETOUR_LEAVE_UM)]
  foreach item $detours {
    lappend lines [format "detour: %s %.1f fF over %.1f um, guides %.1f um out of its pins' box" {*}$item]
    if {[lindex $item 0] ni $touched} {
      lappend touched [lindex $item 0]
    }
  }
  lappend lines "FIGURE split_buffers $split::buffers" "FIGURE split_detours [llength $detours]" \
    "FIGURE split_touched_nets [llength $touched]"
  if {[llength $touched] > 0} {
    unroute $touched
    foreach name $touched {
      lappend lines [span_guides $name $::env(ECO_DETOUR_GUIDE_UM)]
    }
    set drc $::env(REPORTS_DIR)/5_split_drc.rpt
    route_again $drc $touched
    set left [marker_count $drc]
    lappend lines "FIGURE split_markers $left"
    if {$left > 0} {
      write_lines $lines
      utl::error FLW 973 "split: $left markers left ($drc)"
    }
  }
  write_lines $lines
  require_wired "split"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

proc split::write_lines {lines} {
  set file [open $::env(REPORTS_DIR)/5_split.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
split::run
