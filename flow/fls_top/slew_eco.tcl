# TOP SLEW ECO ON THE ROUTED DATABASE
# Drivers sized where a slew at SS lies within SLEW_ECO_MARGIN ps of its
# limit, after the clock ECO and the hold ECO that follows it; run through
# the flow's `run` target on 5_2_route.odb, which it writes again only if
# a cell changed.
#
# Why: narrow top clock ECO runs 1 and 2 each left one slew at the output
# of u_rep_in3/_398_ (INVx1) at 0.333 ns against 0.32 in sign-off's timing,
# on sign-off's own extraction, where the flow's stages read no slew over
# the limit on theirs. The margin takes up that difference.
#
# Decisions:
# - The flow's timing frame (SS reference register, the extraction read for
#   each corner), with every pin's slew limit lowered by SLEW_ECO_MARGIN ps
#   (set_max_transition on the design, the tighter of it and the Liberty's
#   limit holding).
# - The route ECO's mend (route_eco::mend_slews): each driving buffer or
#   gate takes the weakest stronger size of its family that clears its pins.
# - New and moved cells are legalized, their nets routed again, and the stage
#   fails on a marker or a net left without wires.
# Writes reports/5_slew_eco.rpt.

set ::route_repair_procs_only 1
source $::env(FLOW_COMMON)/route_repair.tcl
unset ::route_repair_procs_only
set ::route_eco_procs_only 1
source $::env(FLOW_COMMON)/route_eco.tcl
unset ::route_eco_procs_only

proc slew_eco_run {} {
  set report $::env(REPORTS_DIR)/5_slew_eco.rpt
  set ::env(FLS_REFERENCE_CORNER) slow
  route_eco::read_corners
  route_eco::constrain
  set_dont_use $::env(DONT_USE_CELLS)
  set lines [route_eco::figures before]
  # the Liberty's limit of the cells' pins (the kit's default, 320 ps)
  set limit [expr {320.0 - $::env(SLEW_ECO_MARGIN)}]
  set_max_transition $limit [current_design]
  lappend lines [format "slew limit in this stage: %.1f ps" $limit]
  set lines [concat $lines [route_eco::figures margin]]
  set before [route_eco::snapshot]
  global_route -start_incremental
  set lines [concat $lines [route_eco::mend_slews]]
  set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? \
    $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  check_placement -verbose
  set nets [route_eco::touched_nets $before]
  lappend lines "FIGURE slew_eco_touched_nets [llength $nets]"
  if {[llength $nets] == 0} {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    return
  }
  unroute $nets
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_slew_eco.rpt
  set nets [with_unwired $nets]
  set drc $::env(REPORTS_DIR)/5_slew_eco_drc.rpt
  route_again $drc $nets
  set left [marker_count $drc]
  lappend lines "FIGURE slew_eco_markers $left"
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  if {$left > 0} {
    utl::error FLW 949 "slew eco: $left markers left ($drc)"
  }
  require_wired "slew eco"
  puts [join $lines \n]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

load_design 5_2_route.odb 5_1_grt.sdc
route_eco::run_analysis
slew_eco_run
