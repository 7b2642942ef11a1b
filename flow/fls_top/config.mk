export DESIGN_NAME = fls_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
export LEVEL_DIR = $(FLOW_DIR)/fls_top

# SYNTHESIS
# The partitions are hardened blocks: their RTL gives the ports, their own
# runs give the views.
export VERILOG_FILES = $(RTL_COMMON) $(sort $(wildcard $(ROOT_DIR)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(ROOT_DIR)/rtl/port/*.sv $(ROOT_DIR)/rtl/switch/*.sv))
export SYNTH_BLACKBOXES = fls_port fls_switch
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl
# Every module keeps its hierarchy, so placement regions can name its cells.
# The size threshold would need a cost for the partitions' black boxes.
export SYNTH_MINIMUM_KEEP_SIZE =
# Partition views, one folder a partition, written from each partition's
# placed database; VIEWS_DIR may name those of a later stage instead.
export VIEWS_DIR ?= $(ROOT_DIR)/build/flow/views
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(VIEWS_DIR)/fls_port/fls_port.lef $(VIEWS_DIR)/fls_switch/fls_switch.lef
# Synthesis takes the partitions' ports from their RTL, so their Liberty
# views stay out of it and serve only the timing corners.
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(VIEWS_DIR)/fls_port/fls_port_slow.lib $(VIEWS_DIR)/fls_switch/fls_switch_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) \
                        $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
export SDC_FILE = $(ROOT_DIR)/constraints/fls_top.sdc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export PLACE_DENSITY = 0.40
# Routability mode inflated the east reserve's registers by 88% on the first
# place of run 7 and then diverged (GPL-0305). The regions and the low density
# already keep the top routable: run 6 placed with no inflation and routed
# with no global-route overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE, ROUTING AND FINISH
# The project's trunk (flow/fls_top/cts.tcl) runs along the channel over the
# partition row, with a repeater over each partition clock pin and a tap for
# each group of top registers; the builder makes the trees under the taps and
# the clock gates only, and cts_balance.tcl then pads each leaf and partition
# to one arrival at SS. The stock tree of the first pass left the top's
# registers 139 ps apart and the partitions 34 to 122 ps from the top
# registers they talk to. LVT BUFx12 buffers, sized for M5 wires.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The builder's own choice of 50 um clusters left the top's registers 145 ps
# apart at SS; 30 um clusters gave 92 ps. Twenty sinks a cluster keep the
# clock pins' slew under 60 ps at TT (69.2 ps on the first pass).
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 20
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates whose registers span more than this are cloned (cts.tcl): one
# gate each 50 um or less of its registers' spread
export CTS_GATE_CLONE_SPAN = 50
export FLS_SDC_FILE = $(SDC_FILE)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl
# Route run 1 overflowed in 4,823 gcells after 5 congestion iterations, 665
# after 10, 39 after 15, 26 after 20 and 44 after 25, with each five taking
# longer (3, 5, 10, 19 minutes): it had stopped converging. The hot spots are
# single tracks at the north edge of port 1 (x 153 to 166 um, y 144 to 146.5
# um) and along y 127 um. Global route stops at 15 iterations and leaves those
# to the detailed router. The repair after global route would reroute
# incrementally, which does not take -allow_congestion (GRT-0232 in port run
# 2), so it is skipped; the tree's repair stands.
# Resistance-aware layer assignment for the worst 10% of nets by slack: in top
# run 12b the router put the reset copy to u_regs on resistive lower layers
# across the die (a BUFx12f took 141 ps into 30 fF), and global route read
# -46.0 ps at SS where the repair's own route had read -14.2 ps.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 10
export SKIP_INCREMENTAL_REPAIR = 1
# Route run 3 stopped at 8,424 markers, all at the switch's M6 lane pins
# (runs/fls_top_route.rst). The macro pin guard, which cleared the same kind of
# fault at the port's SRAM pins, did not help here (route run 4: 9,023 markers
# at 60% of the first iteration against 7,688 without it), so it is not used.
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_figures.tcl
# Route run 5 ended with one marker (M3 spacing to a VSS via stack) that 40
# iterations left in place. flow/common/route_repair.tcl routes the nets in
# the router's markers again; its one run on route run 5 was stopped with 15
# markers after its first iteration and 1 at 80% of its second (about 20
# minutes each), so it is not yet the top's POST_DETAIL_ROUTE hook
# (runs/fls_top_route.rst).

# The route's hook (flow/fls_top/post_route.tcl) keeps the router's database
# and mends markers; the routed ECOs then run as stages of their own
# (flow/Makefile). Hold repair on the routed, extracted block, with the
# partitions' final views (flow/common/route_eco.tcl): top run 11 was balanced on views written at
# the partitions' global route, and the routed partitions' views clock their
# registers up to 30 ps earlier, which left -7.1 ps of hold at FF.
# Setup then by threshold-voltage swaps (flow/common/eco_vt.tcl), which keep
# every wire: top run 11 read -20.8 ps at SS at global route, at the AHB
# inputs into u_regs and at u_local's clock gate enables.
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/post_route.tcl
# Hold margin of the routed ECO: with 5 ps, run 11b's ECO left -6.1 ps at FF
# once the block was extracted again (its repair had stopped at -3.1 ps)
export ECO_HOLD_MARGIN = 10
# Markers left by the ECO's touched nets send every net back to the global
# and detailed routers (route_eco.tcl): base run 17's route ECO stopped at
# 235 markers after its 2,687 touched nets, and routing the marked nets again
# left the same 235, where the block's first route ended clean
export ECO_REROUTE_ALL = 1
# The local and AHB inputs' hold with 12 ps more (route_eco.tcl): top sign-off
# run 3 read -6.0 ps at SS on lcl_in_flit[1] and -7.9 ps at FF on
# ahb_haddr[2], where the ECO had timed them at or over its 10 ps. The PHY
# inputs, with no miss, are left out: their hold buffers would go into the
# band.
export ECO_INPUT_HOLD_MARGIN = 12
# The routed hold ECO of single endpoints (flow/fls_top/hold_eco.tcl): FF hold
# to 5 ps, each buffer kept only with 10 ps of setup left at SS
export HOLD_ECO_MARGIN = 5
export HOLD_ECO_SETUP_MARGIN = 10
export HOLD_ECO_BUFFER = BUFx2_ASAP7_75t_R
# The routed setup and slew ECO (flow/fls_top/setup_eco.tcl, after the
# route's hook): hold buffers off the paths under 15 ps of setup at SS where
# every endpoint that they feed keeps 3 ps of hold at FF as sign-off's FF
# session reads it. Top run 13's hook read -8.85 ps where sign-off run 5 read
# -20.2 ps, hence the margin.
export SETUP_ECO_MARGIN = 15
# Clock gate enables: top run 14b's stage read u_local's entry gates over 15
# ps where sign-off run 7 read -8.9 ps (lcl_in_flit[257] into
# g_entry[3].u_gate/u_cell_clone3/ENA); run 11b's ECO showed the same 25 ps gap
export SETUP_ECO_GATE_MARGIN = 35
export SETUP_ECO_HOLD_FLOOR = 3
# Port budgets from the register nearest the SS mean, as sign-off's SS session
# takes it (constraints/fls_top.sdc)
export FLS_REFERENCE_CORNER = slow
export ECO_INPUT_HOLD_PORTS = lcl_in_* lcl_out_crd* lcl_peer_rdy ahb_h*
# A top buffer beside a partition's output pin whose net misses slew
# (route_eco.tcl): top sign-off run 3 read 32 slews of up to 379 ps at SS on
# u_switch's out0_flit and out3_flit nets to the repeater flops.
export ECO_BLOCK_PIN_BUFFER = BUFx6f_ASAP7_75t_L
# Detours of the routed ECOs' incremental global route (flow/common/detour.tcl,
# after the route ECO, the setup ECO and its later passes): a signal net whose
# extracted capacitance exceeds three times 0.2 fF per um of its pins' half
# perimeter, plus 10 fF, or whose guides leave its pins' box by more than
# 60 um, is routed again on guides of its pins' span widened by 2 um. Base
# run 18's route ECO took three partition pin buffers' nets up to y 157.9 um.
export ECO_DETOUR_RATIO = 3
export ECO_DETOUR_GUIDE_UM = 2
export ECO_DETOUR_LEAVE_UM = 60
# u_local's entry clock gates take their enables from lcl_in_flit[256:257]
# within the pins' 410 ps budget, and the gates stand high in the tree (run
# 11b at global route: -39.8 ps at SS). Their SL twins set up about 20 ps
# sooner (flow/common/eco_vt.tcl).
export ECO_VT_CLOCK_GATES = 1
# Run 11b's threshold-voltage ECO stopped at its 100 swaps with the clock
# gates' enables still under the margin
export ECO_VT_MAX_SWAPS = 400

# scan_en reaches the clock gates' SE pins ahead of the reference pin that the
# port budgets may name, and report_checks -from then does not end, as in the
# switch.
export SKIP_REPORT_METRICS = 1

# The grid ends on M7, so the final report's drop analysis needs no resistance
# for M8 and M9. The GDS takes each partition's own layout, and the SRAMs inside
# them have none.
export ADDITIONAL_GDS = $(ROOT_DIR)/build/flow/fls_port/results/asap7/fls_port/base/6_final.gds \
                        $(ROOT_DIR)/build/flow/fls_switch/results/asap7/fls_switch/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
