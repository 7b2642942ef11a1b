export DESIGN_NAME = fls_switch
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
export LEVEL_DIR = $(FLOW_DIR)/fls_switch

# SYNTHESIS
export VERILOG_FILES = $(RTL_COMMON) $(sort $(wildcard $(ROOT_DIR)/rtl/switch/*.sv))
export SDC_FILE = $(ROOT_DIR)/constraints/fls_switch.sdc

# FLOORPLAN
# Outline: the row height of the partitions at the top; width for 46% utilization.
# The width from the synthesized netlist (59.184 um) leaves out the tree, the
# buffers of repair and the taps, and route run 1 placed 4,309 um2 without its
# hold buffers, 50.9% of that core. 66.096 um holds 4,379 um2 (that area with
# the hold buffers on functional inputs that remain) at 46%.
export PARTITION_HEIGHT = 145.8
export PARTITION_UTILIZATION = 0.46
export PARTITION_MIN_WIDTH = 66.096
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_ORDER_TCL = $(LEVEL_DIR)/scan_order.tcl
export PLACE_DENSITY = 0.56

# CLOCK TREE, ROUTING AND FINISH
# SLVT BUFx12 tree sized for M5 wires. Timing is repaired once the SDC has been
# read again with the tree built, so port budgets count from the registers'
# mean arrival. With LVT buffers and the 30 um clones below, the own tree read
# 254.4 ps against the specification's 250 ps (run gc30, sign-off outputs);
# SLVT buffers on the same placement (release run 17's, commit a615d21) give
# 214.6 / 223.5 / 238.9 ps at the tree (min / mean / max at SS) against LVT's
# 248.3 / 255.8 / 272.4 ps, the same 24 ps spread, no global-route overflow
# (runs/fls_switch_clock_tree.rst). The clock buffers are a few hundred of the
# switch's 29,000 cells, far inside the 28% SLVT share.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Clock gates cloned per 30 um of their registers' span
# (flow/common/clock_gates.tcl): each of the 15 gates clocks about 264
# registers over 117 to 123 um of the partition's height, and under each the
# builder made three levels and the balance padded the free branch with
# three delay buffers, for an own tree of 281.5 ps against 250 ps. Scratch
# runs from base's placement, judged at the tree and at global route (SS,
# derates 1.0): no clones 274.3 / 289.3 / 310.4 ps (min / mean / max), 36.1
# ps spread, 928 hold buffers at the tree; 30 um 257.0 / 269.9 / 288.1 ps,
# 31.1 ps, 666 buffers; 60 um no gain at the tree (max 298.3 ps); 20 um no
# more than 30 um (mean 261.0 ps against 255.8 ps at the tree).
# runs/fls_switch_clock_tree.rst
export CTS_GATE_CLONE_SPAN = 30
# Repair slews to 80% of Liberty's limits, as the port does: release run 17's
# switch (SLVT tree) read 6 clock gates' SE pins at 0.3286 ns against 0.32 ns
# at sign-off (electrical), where its global route had them at 0.299 ns, and
# the routed ECO cannot mend a miss that the wire's own RC makes (eco_vt:
# 'the wire's RC, not mended'). With the margin from the tree stage on the
# same placement (scratch run sw_margin), the worst SE pin of a clock gate
# reads 0.119 ns at global route, for 92 more buffers.
export SLEW_MARGIN = 20
export PRE_CTS_TCL = $(FLOW_COMMON)/cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLS_SDC_FILE = $(SDC_FILE)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl
# After detailed route, the threshold-voltage ECO on extracted parasitics
# (flow/common/eco_vt.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/eco_vt.tcl

# scan_en gates the clock at each clock gate ahead of the reference pin that
# the port budgets may name, and report_checks -from then does not end.
export SKIP_REPORT_METRICS = 1
