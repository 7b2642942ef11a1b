source $::env(FLOW_COMMON)/scan.tcl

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
