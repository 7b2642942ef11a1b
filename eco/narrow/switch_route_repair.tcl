source $::env(SCRIPTS_DIR)/load.tcl

# MARKER REPAIR AFTER THE ROUTED ECO
# The ECO's detailed route ended its 64 iterations with 15 markers, shorts
# and spacing at new hold buffers near the flit pins, unchanged since about
# iteration 8. The signal nets in its marker report lose their wires and are
# routed again from their guides, by base's route repair procedures
# (flow/fls_top/route_repair.tcl), with fill taken out and put back. The
# step fails if any marker remains.
set ::route_repair_procs_only 1
source [file dirname $::env(LEVEL_DIR)]/fls_top/route_repair.tcl

load_design 5_3_fillcell.odb 5_1_grt.sdc
set before $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt
set nets [marked_nets $before]
puts "route repair: [marker_count $before] markers, signal nets [llength $nets]: $nets"
if {[marker_count $before] > 0} {
  remove_fillers
  unroute $nets
  set after $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  route_again $after $nets
  set left [marker_count $after]
  puts "route repair: $left markers after rerouting"
  if {$left > 0} {
    utl::error FLW 985 "route repair: $left markers left ($after)"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
