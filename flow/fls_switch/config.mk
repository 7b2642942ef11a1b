export DESIGN_NAME = fls_switch
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
export LEVEL_DIR = $(FLOW_DIR)/fls_switch

# SYNTHESIS
export VERILOG_FILES = $(RTL_COMMON) $(sort $(wildcard $(ROOT_DIR)/rtl/switch/*.sv))
export SDC_FILE = $(ROOT_DIR)/constraints/fls_switch.sdc

# FLOORPLAN
# Outline: the row height of the partitions at the top; width for 46% utilization.
export PARTITION_HEIGHT = 145.8
export PARTITION_UTILIZATION = 0.46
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
export PLACE_DENSITY = 0.56
