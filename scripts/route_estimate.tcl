source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $::env(REPORTS_DIR)/route_estimate_congestion.rpt
