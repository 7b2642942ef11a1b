# TOP REPAIR ON GLOBAL-ROUTE PARASITICS, ahead of flow/fls_top/global_route.tcl
# The flow repairs after global route and then reroutes incrementally, which
# does not take -allow_congestion (route run 2), so the top had skipped that
# repair (SKIP_INCREMENTAL_REPAIR). Its sign-off run 1 then found what only the
# routed wires show: the repeater u_rep_in0 driving 54 fF of M6 across port 1
# through an INVx2 (449 ps of slew, -535.7 ps at the switch's in0_flit pins),
# and the far ports' request pins driving 25 to 44 fF into a buffer set
# half-way (-128.6 and -148.5 ps at in0_req_dst and in3_req_dst). This step
# routes globally, repairs slews, loads and timing on those parasitics,
# legalizes, and writes 5_0_grt_repair.odb; the global route of
# global_route.tcl then starts again from that database, with no incremental
# pass. Run by 'make -C flow fls_top-route' through ORFS's run target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
# M6 tracks through the switch's M6 pins (route run 5)
source $::env(LEVEL_DIR)/tracks.tcl

# Global route as global_route.tcl runs it
proc route_globally {} {
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

# Worst slacks in the libraries' unit (ps), for the log's FIGURE lines
proc slack_figures {label} {
  puts [format "FIGURE grt_repair_%s_setup_wns_ps %.1f" $label [worst_slack -max]]
  puts [format "FIGURE grt_repair_%s_hold_wns_ps %.1f" $label [worst_slack -min]]
  puts [format "FIGURE grt_repair_%s_max_slew_violations %d" $label [sta::max_slew_violation_count]]
  puts [format "FIGURE grt_repair_%s_max_cap_violations %d" $label [sta::max_capacitance_violation_count]]
}

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

route_globally
slack_figures before

# Slews and loads, then setup, on the routed wires. The buffer cap is that of
# the tree's repair (cts_repair.tcl); should it be reached, repair stops there
# and the misses go on to sign-off, which judges them. Hold stays with the
# tree's repair: here, in route run 6, it found 3,419 endpoints led by the
# PHY outputs (-103.0 ps), whose nets are not touched, and gained about
# 700 ps of its -95,864 ps a minute, so it was stopped.
repair_design_helper
if {[catch {repair_timing_helper -setup -max_buffer_percent 40} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 960 "repair after global route stopped at the buffer cap: $message"
  puts "FIGURE grt_repair_stopped_at_buffer_cap 1"
}
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
slack_figures after

orfs_write_db $::env(RESULTS_DIR)/5_0_grt_repair.odb
