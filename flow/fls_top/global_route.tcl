# TOP GLOBAL ROUTE, in place of the flow's global_route.tcl
# The flow's step reroutes incrementally after repair and power recovery, and
# that pass does not take -allow_congestion: in route run 2 of the top it
# stopped with GRT-0116 on the overflow that the first pass had been allowed
# to leave (540 tracks, 413 of them on M5). This step is the flow's without
# the incremental passes: pin access, global route with GLOBAL_ROUTE_ARGS,
# parasitics, guides and the POST hook. It starts from the database that
# grt_repair.tcl repaired on a first global route's parasitics, and writes
# 5_1_grt.odb and .sdc, after which the flow's detailed route takes over. Run
# by 'make -C flow fls_top-route' through ORFS's run target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_grt_repair.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
# M6 tracks through the switch's M6 pins (route run 5)
source $::env(LEVEL_DIR)/tracks.tcl

pin_access
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
