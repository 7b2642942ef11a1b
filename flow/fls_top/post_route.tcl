# THE TOP'S POST_DETAIL_ROUTE HOOK
# Hold first, on the extracted block with the partitions' final views
# (route_eco.tcl, which inserts buffers and routes their nets again); then
# setup, by swapping cells on the worst paths to their SL twins, which keeps
# every wire (flow/common/eco_vt.tcl). Each step also runs on its own
# through make -C flow fls_top-eco.
source $::env(LEVEL_DIR)/route_eco.tcl
source $::env(FLOW_COMMON)/eco_vt.tcl
