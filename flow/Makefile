ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
REPORT_ODB ?= 3_6_place_repair_timing.odb

# Stages are redone when their inputs change in content, not in date: the
# checkout is laid anew each time, so unchanged files get their earlier dates back.
RESTAMP_FAILED := $(shell python3 $(ROOT)/scripts/restamp.py >&2 || echo failed)
$(if $(RESTAMP_FAILED),$(error scripts/restamp.py failed))

# SRAM views without the kit's power groups (build/sram), which every level's
# flow reads. The file is written only when its content changes.
SRAM_VIEWS_FAILED := $(shell python3 $(ROOT)/scripts/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM \
  $(ROOT)/build/sram fakeram7_128x64 fakeregfile_64x64 >&2 || echo failed)
$(if $(SRAM_VIEWS_FAILED),$(error scripts/sram_views.py failed))

# DFFHQx4 has no scan twin, so synthesis must keep to DFFHQN.
# The platform sets DONT_USE_CELLS itself, so only the command line wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone; RVT and SLVT come in only through repair.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# M3 and M5 tracks at half a pitch (flow/common/tracks.tcl) at every level,
# so that mirrored ports keep their PHY pins on the top's tracks. The switch's
# local-port and configuration pins on M3 and M5 meet the top's tracks too: on
# the platform's tracks they stood 9 and 12 nm off them, and no place of the
# switch puts both layers on (top run 9: DRT-0073 at u_switch/cfg_node_id[0]).
# The platform sets MAKE_TRACKS itself, so only the command line wins.
TRACKS_fls_port := $(ROOT)/flow/common/tracks.tcl
TRACKS_fls_switch := $(ROOT)/flow/common/tracks.tcl
TRACKS_fls_top := $(ROOT)/flow/common/tracks.tcl

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ROOT)/build/flow/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(if $(2),$(2),$(DONT_USE))' \
  $(if $(TRACKS_$(1)),MAKE_TRACKS=$(TRACKS_$(1))) \
  $(EXTRA)

LEVELS := fls_port fls_switch fls_top

# The final stage is asked of the flow by its files rather than by its
# `finish` goal: the flow's GDS merge has a phony prerequisite (check-klayout),
# so `finish` merges the GDS again on every call and KLayout writes new dates
# into it, after the level's sign-off may have judged the file (release run
# 1.0: the port's GDS; base run 18: the switch's). The merge (the flow's
# do-gds) runs here only when the GDS is missing or older than the DEF, the
# KLayout technology file or another GDS it takes in.
final_dir = $(ROOT)/build/flow/$(1)/$(2)/asap7/$(1)/base
final_goals = $(call final_dir,$(1),logs)/6_report.log $(call final_dir,$(1),results)/6_final.v \
  $(call final_dir,$(1),results)/6_final.sdc
final_gds = gds=$(call final_dir,$(1),results)/6_final.gds; \
  inputs="$(call final_dir,$(1),results)/6_final.def $(call final_dir,$(1),objects)/klayout.lyt $(strip $(3))"; \
  if [ -e $$gds ] && ls $$inputs > /dev/null && [ -z "$$(find $$inputs -newer $$gds)" ]; then \
    echo "$(1): $$gds is newer than its inputs; no merge"; \
  else $(2) do-gds; fi

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-netlist $(level)-floorplan $(level)-place $(level)-report $(level)-picture $(level)-views $(level)-impl-views $(level)-final $(level)-eco fls_top-cts fls_top-route fls_top-eco fls_top-hold-eco fls_top-clock-eco fls_top-setup-eco fls_top-net-names $(level)-route-estimate $(level)-check $(level)-clean)

$(foreach level,fls_port fls_switch,$(eval $(level)-synth: ; $$(call orfs,$(level),$$(SYNTH_DONT_USE)) synth))

# The synthesized netlist alone, which needs no views of the partitions
$(foreach level,$(LEVELS),$(eval $(level)-netlist: ; $$(call orfs,$(level),$$(SYNTH_DONT_USE)) \
  $(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/1_2_yosys.v))

# The top is implemented from the partitions' sign-off views, written from
# their routed databases and extracted parasitics (VIEWS_DIR). Route runs 1 to
# 5 of the top read views written at the partitions' global route
# (IMPL_VIEWS_DIR), whose clock tree paths were 40 to 85 ps shorter at SS
# (port 82 to 116 ps against 125 to 188 ps; switch 142 to 183 ps against 205
# to 269 ps), so the top's tree clocked each partition that much too late
# (flat clock measure of top sign-off run 1: 98.7 to 152.4 ps between
# partition and top registers). IMPL_VIEWS_DIR stays for a top run ahead of
# the partitions' detailed routes.
VIEWS_DIR := $(ROOT)/build/flow/views
IMPL_VIEWS_DIR := $(ROOT)/build/flow/views_impl
IMPL_ODB := 5_1_grt.odb
partition_results = $(ROOT)/build/flow/$(1)/results/asap7/$(1)/base
TOP_VIEWS_DIR ?= $(VIEWS_DIR)
top_orfs = $(call orfs,fls_top,$(1)) VIEWS_DIR=$(TOP_VIEWS_DIR)
fls_top-synth fls_top-floorplan fls_top-place: $(TOP_VIEWS_DIR)/fls_port/fls_port_fast.lib $(TOP_VIEWS_DIR)/fls_switch/fls_switch_fast.lib
$(foreach level,fls_port fls_switch,$(eval $(IMPL_VIEWS_DIR)/$(level)/$(level)_fast.lib: \
  $(call partition_results,$(level))/$(IMPL_ODB) ; $$(MAKE) $(level)-impl-views))
$(foreach level,fls_port fls_switch,$(eval $(call partition_results,$(level))/$(IMPL_ODB): ; \
  $$(call orfs,$(level)) grt))
$(foreach level,fls_port fls_switch,$(eval $(VIEWS_DIR)/$(level)/$(level)_fast.lib: \
  $(call partition_results,$(level))/6_final.odb ; $$(MAKE) $(level)-views))
$(foreach level,fls_port fls_switch,$(eval $(call partition_results,$(level))/6_final.odb: ; \
  $$(MAKE) $(level)-final))
fls_top-synth: ; $(call top_orfs,$(SYNTH_DONT_USE)) synth
fls_top-floorplan: fls_top-synth ; $(call top_orfs) floorplan
# The clock tree starts from 3_place.odb, so the flow's timing repair after
# placement (3_6) is a report only; at the top it stops at the buffer cap
# (RSZ-0060, route run 6) and is left out.
fls_top-place: fls_top-synth ; $(call top_orfs) place
# Clock tree, global and detailed route of the top. Global route is the
# project's step (flow/fls_top/global_route.tcl), without the flow's
# incremental passes, which stop on the overflow left to the detailed router;
# repair on global-route parasitics (flow/fls_top/grt_repair.tcl) comes
# before it, on a global route of its own.
TOP_RESULTS := $(ROOT)/build/flow/fls_top/results/asap7/fls_top/base
fls_top-cts: fls_top-place
	$(call top_orfs) $(TOP_RESULTS)/4_cts.odb
# The flow does not count the top's canonicalize step among the inputs of
# synthesis, so a change to it removes the step's result, which is then redone.
$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(ROOT)/flow/fls_top/canonicalize.tcl
	rm -f $@
fls_top-synth fls_top-netlist: $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil
fls_top-route: fls_top-place
	$(call top_orfs) $(TOP_RESULTS)/4_cts.odb
	$(MAKE) $(TOP_RESULTS)/5_1_grt.odb
	$(call top_orfs) route
$(TOP_RESULTS)/5_0_grt_repair.odb: $(TOP_RESULTS)/4_cts.odb
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_0_grt_repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_0_grt_repair.odb
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
# The routed slew, hold and threshold-voltage ECOs as one stage of their own
# after the detailed route (5_2_route_hook.odb, below)
fls_top-eco: $(TOP_RESULTS)/5_2_route_hook.odb
# The last hold misses at FF, one endpoint at a time on its own gate's input
# pin (flow/fls_top/hold_eco.tcl); it writes 5_2_route.odb again, and fill,
# the route's copy and the finish are then redone. The chain runs it after
# the setup ECO (5_hold_eco.rpt, below); this target runs it once more on
# whatever 5_2_route.odb holds.
fls_top-hold-eco: $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
# Net names apart from instance names (flow/fls_top/net_names.tcl) on a top
# database whose tree was built before cts.tcl named its nets <buffer>_out;
# top run 11b took it on 5_route.odb ahead of its finish.
NET_NAMES_ODB ?= 5_route.odb
fls_top-net-names:
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/net_names.tcl RUN_LOG_NAME_STEM=5_net_names NET_NAMES_ODB=$(NET_NAMES_ODB)
# Setup and slew on the routed top after the route's hook
# (flow/fls_top/setup_eco.tcl): hold buffers off the failing setup paths where
# hold at FF allows, and the route's slew repair again. It runs once on each
# detailed route (the hook's first copy of the router's database,
# 5_2_route_dr.odb, dates the hook's output), reads the hook's output kept as
# 5_2_route_hook.odb, writes 5_2_route.odb again, and fill, the route's copy
# and the finish are then redone.
TOP_REPORTS := $(ROOT)/build/flow/fls_top/reports/asap7/fls_top/base
# The routed slew, hold and threshold-voltage ECOs (route_eco.tcl, eco_vt.tcl)
# on the router's database (5_2_route_dr.odb, which the route's hook
# flow/fls_top/post_route.tcl writes), each in a session of its own; the
# result is kept as 5_2_route_hook.odb, the setup ECO's input.
# The route ECO's detours (nets that its incremental global route sent far
# round, flow/common/detour.tcl) are routed again on guides of their span
# before the swaps: base run 18's route ECO took three partition pin
# buffers' nets to y 157.9 um.
$(TOP_RESULTS)/5_2_route_hook.odb: $(TOP_RESULTS)/5_2_route_dr.odb
	cp $(TOP_RESULTS)/5_2_route_dr.odb $(TOP_RESULTS)/5_2_route.odb
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt
	cp $(TOP_RESULTS)/5_2_route.odb $@
$(TOP_REPORTS)/5_setup_eco.rpt: $(TOP_RESULTS)/5_2_route_hook.odb $(ROOT)/flow/fls_top/setup_eco.tcl
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/setup_eco.tcl RUN_LOG_NAME_STEM=5_setup_eco
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour2 ECO_DETOUR_STEM=5_detour2
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
# Threshold-voltage swaps on the setup ECO's result (eco_vt.tcl as a stage of
# its own), which keep every wire: top run 15's stage left -6.7 ps at SS on 6
# of u_regs's AHB input paths, whose hold buffers hold the shorter paths that
# they share. Its margin covers flat timing too, whose port budgets count
# from the flat mean arrival, 17.5 ps later than the top's (make flat on top
# run 15: -23.9 ps on the same paths).
SETUP_VT_MARGIN := 20
$(TOP_REPORTS)/5_setup_vt.rpt: $(TOP_REPORTS)/5_setup_eco.rpt
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_setup_vt ECO_VT_STEM=5_setup_vt \
	  ECO_SETUP_MARGIN=$(SETUP_VT_MARGIN)
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
# The setup ECO again on the routed result of the first pass and its swaps
# (its figures after a pass time the nets it routes again on their global
# route; sign-off run 10 on top run 15b read -2.4 ps at SS on two endpoints
# that the first pass had not taken, each with 31 ps or more of hold at FF)
# Passes 2 to 4, each on the routed result of the one before, until one
# finds nothing failing, or removes no buffer and defers no endpoint (sign-off
# run 11 on pass 2's route: -2.1 ps at route_sel_q[22], which pass 2 had read
# through a net it had changed). SETUP_ECO_PASSES names the passes to run.
SETUP_ECO_PASSES ?= 2 3 4
$(TOP_REPORTS)/5_setup_eco2.rpt: $(TOP_REPORTS)/5_setup_vt.rpt
	for pass in $(SETUP_ECO_PASSES); do \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_vt.odb && \
	  $(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/setup_eco.tcl RUN_LOG_NAME_STEM=5_setup_eco$$pass \
	    SETUP_ECO_ODB=5_2_route_vt.odb SETUP_ECO_STEM=5_setup_eco$$pass || exit 1; \
	  report=$(TOP_REPORTS)/5_setup_eco$$pass.rpt; \
	  grep -q '^FIGURE setup_eco_needed 0' $$report && break; \
	  grep -q '^FIGURE setup_eco_removed_buffers 0' $$report && grep -q '^FIGURE setup_eco_deferred 0' $$report && break; \
	done; true
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour3 ECO_DETOUR_STEM=5_detour3
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
# The routed hold ECO of single endpoints (flow/fls_top/hold_eco.tcl) last,
# timed as sign-off's FF session: base run 18's sign-off read -3.6 ps at FF
# (ahb_hwdata[1] into u_regs) where the setup ECO's last pass, whose port
# budgets count from the SS reference register, read +1.3 ps.
$(TOP_REPORTS)/5_hold_eco.rpt: $(TOP_REPORTS)/5_setup_eco2.rpt $(VIEWS_DIR)/fls_port/fls_port_fast.lib \
    $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
fls_top-setup-eco: $(TOP_REPORTS)/5_hold_eco.rpt
# The clock ECO (flow/fls_top/clock_eco.tcl), by hand and not in the chain:
# delay chains ahead of the clock pins of top registers clocked earlier than
# the partition registers across their pins allow (the specification's 25
# ps, Clocking), on the windows of CLOCK_ECO_WINDOWS, which make
# measure-clock wrote with CROSSING_WINDOWS from the sign-off outputs of top
# run 18b; then the hold ECO of single endpoints at FF and SS for the paths
# into the registers that it delayed (5_hold_eco2) and the detour step (clock
# ECO run 1 in narrow: the hold ECO's route took a switch output's net ten
# times its length, and sign-off read 7 slew misses), on whatever
# 5_2_route.odb holds (the chain's result before fill); fill, the route's copy
# and the finish are then redone by fls_top-final. Out of the chain since
# clock ECO run 2 (top run 18d: every crossing but one met, flat hold at FF
# -0.3 ps on two paths into delayed repeaters; runs/clock_eco.rst).
CLOCK_ECO_WINDOWS ?= $(ROOT)/flow/fls_top/clock_windows.txt
CLOCK_ECO_MARGIN ?= 5
CLOCK_ECO_STAGES ?= 4
CLOCK_ECO_SPAN_UM ?= 20
fls_top-clock-eco: $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/clock_eco.tcl RUN_LOG_NAME_STEM=5_clock_eco \
	  CLOCK_ECO_WINDOWS=$(CLOCK_ECO_WINDOWS) CLOCK_ECO_MARGIN=$(CLOCK_ECO_MARGIN) CLOCK_ECO_STAGES=$(CLOCK_ECO_STAGES) \
	  CLOCK_ECO_SPAN_UM=$(CLOCK_ECO_SPAN_UM)
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco2 HOLD_ECO_STEM=5_hold_eco2 \
	  HOLD_ECO_CORNERS='fast slow'
	$(call top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour4 ECO_DETOUR_STEM=5_detour4
	rm -f $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
# Fill, final report and GDS, once the partitions are routed and their sign-off views written
fls_top-final: fls_top-route $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
	$(MAKE) fls_top-setup-eco
	$(call top_orfs) $(call final_goals,fls_top)
	$(call final_gds,fls_top,$(call top_orfs),$(call partition_results,fls_port)/6_final.gds \
	  $(call partition_results,fls_switch)/6_final.gds)
$(foreach level,fls_port fls_switch,$(eval $(level)-floorplan: $(level)-synth ; $$(call orfs,$(level)) floorplan))
$(foreach level,fls_port fls_switch,$(eval $(level)-place: $(level)-synth ; $$(call orfs,$(level)) place place_repair_timing))
# Clock tree, global and detailed route, fill, final report and GDS
$(foreach level,fls_port fls_switch,$(eval $(level)-final: $(level)-place ; $$(call orfs,$(level)) $$(call final_goals,$(level)) \
  && $$(call final_gds,$(level),$$(call orfs,$(level)))))
# Routed threshold-voltage ECO (flow/common/eco_vt.tcl): each partition's
# POST_DETAIL_ROUTE hook, so that -final runs it after detailed route. This
# target runs the same script on a database already routed without it, and
# writes 5_2_route.odb again only if a cell changed; -final then redoes fill,
# the final report and the GDS.
$(foreach level,fls_port fls_switch,$(eval $(level)-eco: ; \
  $$(call orfs,$(level)) run RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt))
$(foreach level,$(LEVELS),$(eval $(level)-clean: ; rm -rf $(ROOT)/build/flow/$(level)))

# Floorplan and scan targets of a placed partition
$(foreach level,$(LEVELS),$(eval $(level)-check: ; \
  LEVEL=$(level) ODB=$(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(REPORT_ODB) \
  openroad -exit -no_splash -threads 1 $(ROOT)/scripts/check_floorplan.tcl))

# Global route of a placed level, for overflow only
$(foreach level,$(LEVELS),$(eval $(level)-route-estimate: ; $$(call orfs,$(level)) run RUN_SCRIPT=$(ROOT)/scripts/route_estimate.tcl REPORT_ODB=$(REPORT_ODB)))

# Views of a partition for the top, one corner a session (slow first: it also
# writes the LEF), from the routed database and its extracted parasitics
ABSTRACT_ODB ?= 6_final.odb
views_corner = $(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl CORNERS=$(2) \
  ABSTRACT_ODB=$(3) VIEWS_DIR=$(4)/$(1)
views_all = $(call views_corner,$(1),slow,$(2),$(3)) && $(call views_corner,$(1),typical,$(2),$(3)) && \
  $(call views_corner,$(1),fast,$(2),$(3))
$(foreach level,fls_port fls_switch,$(eval $(level)-views: ; $$(call views_all,$(level),$(ABSTRACT_ODB),$(VIEWS_DIR))))
# The same from the global-routed database, for the top's implementation
$(foreach level,fls_port fls_switch,$(eval $(level)-impl-views: ; $$(call views_all,$(level),$(IMPL_ODB),$(IMPL_VIEWS_DIR))))

# HAND-OFF of a routed level for chip integration, in build/handoff/LEVEL: GDS,
# LEF and Liberty (one corner a session, as for the partitions' views), the
# final netlist, the flow's extracted SPEF under each corner's name and each
# mode's SDC as written by OpenSTA (flow/common/handoff.tcl). The kit has one
# set of RC rules, so the three SPEF files hold one extraction.
HANDOFF_DIR := $(ROOT)/build/handoff
handoff_orfs = $(if $(filter fls_top,$(1)),$(call top_orfs),$(call orfs,$(1))) run HANDOFF_DIR=$(HANDOFF_DIR)/$(1)
# The top's configuration gives the partitions' views at the slow and fast
# corners only; its typical model needs theirs too, or they are left untimed.
HANDOFF_TYPICAL_fls_top := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) \
  $(TOP_VIEWS_DIR)/fls_port/fls_port_typical.lib $(TOP_VIEWS_DIR)/fls_switch/fls_switch_typical.lib'
handoff_view = $(call handoff_orfs,$(1)) RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl CORNERS=$(2) \
  ABSTRACT_ODB=6_final.odb ABSTRACT_DIR=$(HANDOFF_DIR)/$(1) $(if $(filter typical,$(2)),$(HANDOFF_TYPICAL_$(1)))
handoff_mode = $(call handoff_orfs,$(1)) RUN_SCRIPT=$(ROOT)/flow/common/handoff.tcl SIGNOFF_MODE=$(2)
handoff_spef = cp $(call partition_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
$(foreach level,$(LEVELS),$(eval $(level)-handoff: ; \
  $$(call handoff_view,$(level),slow) && $$(call handoff_view,$(level),typical) && \
  $$(call handoff_view,$(level),fast) && \
  $$(call handoff_mode,$(level),func) && $$(call handoff_mode,$(level),shift) && \
  cp $(call partition_results,$(level))/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
  $$(call handoff_spef,$(level),SS) && $$(call handoff_spef,$(level),TT) && $$(call handoff_spef,$(level),FF)))

# Figures and worst paths of a placed level
$(foreach level,$(LEVELS),$(eval $(level)-report: ; $$(call orfs,$(level)) run RUN_SCRIPT=$(ROOT)/scripts/report_placed.tcl REPORT_ODB=$(REPORT_ODB)))

# Picture of a placed level under runs/, drawn by KLayout from the database's boxes
$(foreach level,$(LEVELS),$(eval $(level)-picture: ; \
  ODB=$(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(REPORT_ODB) \
  BOXES=$(ROOT)/build/flow/$(level)/picture.boxes openroad -exit -no_splash -threads 1 $(ROOT)/scripts/write_boxes.tcl && \
  klayout -zz -r $(ROOT)/scripts/save_picture.py -rd boxes=$(ROOT)/build/flow/$(level)/picture.boxes \
  -rd png=$(ROOT)/runs/$(level)_placed.png))
