# The switch of the narrow revision: base's configuration, placed again from
# base's database in a shorter outline by eco/narrow/switch_floorplan.tcl
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/fls_switch/config.mk

# FLOORPLAN
export ECO_UTILIZATION = 0.51

# PLACEMENT
# Base's chains come with the netlist and are not stitched again.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# CLOCK TREE AND GLOBAL ROUTE
# Hold is repaired to 0 ps on estimated parasitics here, not base's 10 ps.
# On base's placement 3,306 of the 5,429 scan hops (QN straight to SI, a few
# um of wire) lay under 10 ps after the stock tree and 990 under 0 ps; base's
# margin bought 4,436 hold buffers, which the narrow outline has no room for.
# Sign-off's hold check on extracted parasitics is the judge.
export HOLD_SLACK_MARGIN = 0
