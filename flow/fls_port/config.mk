export DESIGN_NAME = fls_port
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
export LEVEL_DIR = $(FLOW_DIR)/fls_port

# SYNTHESIS
export VERILOG_FILES = $(RTL_COMMON) $(sort $(wildcard $(ROOT_DIR)/rtl/port/*.sv))
export SDC_FILE = $(ROOT_DIR)/constraints/fls_port.sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# FLOORPLAN
# Outline: the row height of the partitions at the top, and the width for 52%
# utilization, but never below 72.144 um. At 65.664 um (52%) the strip east
# of the SRAM columns is 23.6 um wide, and global routing overflowed across
# the replay column and in the strip in three tries (route runs 6 to 8),
# while 72.144 um passes it without overflow. The PHY pins stand on M3 and M5 together, with both
# layers' tracks set for mirrored copies at the top (TRACKS in flow/Makefile),
# so that the 52% outline needs no other pin change.
export PARTITION_HEIGHT = 145.8
export PARTITION_UTILIZATION = 0.52
export PARTITION_MIN_WIDTH = 72.144
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/field.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE, ROUTING AND FINISH
# LVT BUFx12 tree sized for M5 wires; SRAM clock pins join the register tree
# after the build, and each scan chain is stitched again leaf by leaf. Timing
# is repaired once the SDC has been read again with the tree built, so port
# budgets count from the registers' mean arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 20 um, so that each leaf stays inside one channel
# between SRAM slices: the builder's own clustering put a receive-buffer
# register on a leaf whose other registers stood 27 um away across a replay
# SRAM, and the port's own skew read 57.6 ps at SS against 40 ps (scratch run
# clk1: 33.3 ps; runs/fls_port_clock_tree.rst)
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(FLOW_COMMON)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLS_SDC_FILE = $(SDC_FILE)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl
# Repair slews to 80% of Liberty's limits at placement and global route: on
# extracted parasitics, five receive-CRC pins that the estimate had under the
# limit came out at 0.355 ns against 0.32 ns (sign-off run 4), and the routed
# ECO cannot mend a miss that the wire's own RC makes.
export SLEW_MARGIN = 20
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/macro_pin_guard.tcl
# After detailed route, slew, load and hold repair on extracted parasitics
# (flow/common/route_eco.tcl: route run 11 left one PHY output's port buffer
# 88 um from its pin, 342.9 ps of slew at SS against 320 ps), then the
# threshold-voltage ECO (flow/common/eco_vt.tcl), which also takes the pin
# guard's blockages away
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/post_route.tcl
export ECO_HOLD_MARGIN = 5

# The SRAMs have no layout, so the GDS merge keeps them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
