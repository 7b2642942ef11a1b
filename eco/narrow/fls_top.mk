# The top of the narrow revision: base's configuration, placed again from
# base's database on a die cut to 90% of base's width by
# eco/narrow/top_floorplan.tcl
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/fls_top/config.mk
# The route's hook is base's (flow/fls_top/post_route.tcl: the router's
# database kept as 5_2_route_dr.odb, its markers' nets routed again), and the
# routed ECOs run after it as stages of their own, as in base
# (eco/narrow/Makefile). ECO run 5 ran them in the hook
# (flow/common/post_route.tcl), where the hold repair's incremental global
# route stopped on congestion (GRT-0116) after 41 minutes of detailed route.

# PARTITION VIEWS
# The port partition is base's, frozen: its views and GDS are base's own
# files. The switch's come from the narrow switch (NARROW_VIEWS_DIR).
NARROW_VIEWS_DIR ?= $(ROOT_DIR)/build/flow/views_narrow
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(VIEWS_DIR)/fls_port/fls_port.lef $(NARROW_VIEWS_DIR)/fls_switch/fls_switch.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(VIEWS_DIR)/fls_port/fls_port_slow.lib $(NARROW_VIEWS_DIR)/fls_switch/fls_switch_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(NARROW_VIEWS_DIR)/fls_switch/fls_switch_fast.lib
export ADDITIONAL_GDS = $(ROOT_DIR)/build/flow/fls_port/results/asap7/fls_port/base/6_final.gds \
                        $(ROOT_DIR)/build/flow/fls_switch/results/asap7/fls_switch/narrow/6_final.gds

# FLOORPLAN
export ECO_WIDTH_SHARE = 0.90

# PLACEMENT
# Base's chains come with the netlist and are not stitched again.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# CLOCK TREE
# Base's trunk, taps and balance, with a check between them that every clock
# sink that the builder was given is still on a net (ECO run 2's tree lost one)
export PRE_CTS_TCL = $(ROOT_DIR)/eco/narrow/top_cts.tcl
export POST_CTS_TCL = $(ROOT_DIR)/eco/narrow/top_cts_repair.tcl

# ROUTED ECOS: the detour step's test is base's (flow/fls_top/config.mk;
# narrow ECO run 5's router left eleven such nets)
