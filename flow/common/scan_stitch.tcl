source $::env(FLOW_COMMON)/scan.tcl

# Chain order of a level that has its own
if {[info exists ::env(SCAN_ORDER_TCL)]} {
  source $::env(SCAN_ORDER_TCL)
}

# With every pin placed by script the flow skips this placement, so chains
# get their first locations here.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

scan_stitch
