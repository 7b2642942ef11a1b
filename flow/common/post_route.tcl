# POST_DETAIL_ROUTE HOOK OF THE PORT AND THE TOP
# Slews, loads and hold first, on the extracted block (route_eco.tcl, which
# inserts or resizes cells and routes their nets again); then setup, by
# swapping cells on the worst paths to their SL twins, which keeps every
# wire (eco_vt.tcl, which also takes the port's macro pin guards off before
# the stage writes its database). Each step also runs on its own through the
# flow's `run` target (make -C flow fls_top-eco at the top).
source $::env(FLOW_COMMON)/route_eco.tcl
source $::env(FLOW_COMMON)/eco_vt.tcl
