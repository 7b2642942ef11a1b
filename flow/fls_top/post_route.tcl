# POST_DETAIL_ROUTE HOOK OF THE TOP
# The router's database is written (5_2_route_dr.odb) and the nets in the
# router's markers are routed again (route_repair.tcl, which does nothing on
# a clean route). The routed ECOs (route_eco.tcl, eco_vt.tcl, then
# setup_eco.tcl) run after the stage, each on its own from that database
# (flow/Makefile: 5_2_route_hook.odb, then 5_setup_eco.rpt), so that each can
# run again on its own input. In the route's session, eco_vt.tcl made 149
# swaps where the same script on the same database in a session of its own
# made 136 (top run 13 and top run 14b): the stages as the Makefile runs them
# are the runs of record.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_dr.odb
source $::env(FLOW_COMMON)/route_repair.tcl
