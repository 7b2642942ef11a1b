# POST_DETAIL_ROUTE HOOK OF THE PORT AND THE TOP
# The router's database is written first (5_2_route_dr.odb), so that a
# failing ECO does not lose a detailed route (port route run 11b lost 25
# minutes of routing to an error in the hook). Then slews and hold, on the
# extracted block (route_eco.tcl, which resizes or inserts cells and routes
# their nets again); then setup, by swapping cells on the worst paths to
# their SL twins, which keeps every wire (eco_vt.tcl, which also takes the
# port's macro pin guards off before the stage writes its database). Each
# ECO also runs on its own through the flow's `run` target (make -C flow
# fls_top-eco at the top).
orfs_write_db $::env(RESULTS_DIR)/5_2_route_dr.odb
# Markers that the router left (top run 11a: 36 at M3 beside supply vias
# after eight iterations) go first: their signal nets are routed again
# (route_repair.tcl, which does nothing on a clean route)
source $::env(FLOW_COMMON)/route_repair.tcl
source $::env(FLOW_COMMON)/route_eco.tcl
source $::env(FLOW_COMMON)/eco_vt.tcl
