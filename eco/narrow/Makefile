# Narrow revision: the east 10% of the block's width ceded. Built from base's
# databases, which flow/Makefile makes; base's files are read, never written.
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ECO := $(ROOT)/eco/narrow
NUM_CORES ?= 3

# Stages are redone when their inputs change in content, not in date, as in
# flow/Makefile: called on its own (make -f eco/narrow/Makefile top) on a
# checkout laid anew, this file's stages would otherwise all run again.
RESTAMP_FAILED := $(shell python3 $(ROOT)/scripts/restamp.py --root $(ROOT) >&2 || echo failed)
$(if $(RESTAMP_FAILED),$(error scripts/restamp.py failed))

# Cells kept out as in flow/Makefile
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# M3 and M5 tracks at half a pitch, as flow/Makefile gives every level: the
# port's PHY pins and the switch's pins meet the top's tracks only so. ECO
# run 1 ran on the platform's tracks; the platform sets MAKE_TRACKS itself, so
# only the command line wins.
TRACKS := $(ROOT)/flow/common/tracks.tcl

results = $(ROOT)/build/flow/$(1)/results/asap7/$(1)/$(2)
narrow_orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO)/$(1).mk \
  WORK_HOME=$(ROOT)/build/flow/$(1) FLOW_VARIANT=narrow NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' MAKE_TRACKS=$(TRACKS) $(EXTRA)

.PHONY: narrow switch top switch-place switch-cts switch-grt switch-route switch-route-eco switch-views-impl switch-views \
        top-floorplan top-place top-cts top-grt top-eco top-route top-clock-eco check-port

narrow: switch top

# SWITCH
SWITCH_BASE := $(call results,fls_switch,base)
SWITCH := $(call results,fls_switch,narrow)
switch_orfs = $(call narrow_orfs,fls_switch)

$(SWITCH)/2_floorplan.odb: $(SWITCH_BASE)/3_place.odb $(SWITCH_BASE)/6_final.odb $(ECO)/switch_floorplan.tcl $(ECO)/fls_switch.mk
	$(switch_orfs) run RUN_SCRIPT=$(ECO)/switch_floorplan.tcl RUN_LOG_NAME_STEM=2_eco_floorplan \
	  ECO_START_ODB=$(SWITCH_BASE)/3_place.odb ECO_BASE_FINAL_ODB=$(SWITCH_BASE)/6_final.odb
$(SWITCH)/3_place.odb: $(SWITCH)/2_floorplan.odb
	$(switch_orfs) do-place
$(SWITCH)/4_cts.odb: $(SWITCH)/3_place.odb
	$(switch_orfs) do-cts
$(SWITCH)/5_1_grt.odb: $(SWITCH)/4_cts.odb
	$(switch_orfs) do-5_1_grt
$(SWITCH)/5_2_route.odb: $(SWITCH)/5_1_grt.odb
	$(switch_orfs) do-5_2_route
# Hold and slew repaired on the routed block's extracted wires, with the
# typical corner too, which sign-off times; it fills as the flow would
$(SWITCH)/5_3_fillcell.odb: $(SWITCH)/5_2_route.odb $(ECO)/switch_route_eco.tcl
	$(switch_orfs) CORNERS='slow typical fast' run RUN_SCRIPT=$(ECO)/switch_route_eco.tcl RUN_LOG_NAME_STEM=5_3_route_eco
$(SWITCH)/5_route.odb: $(SWITCH)/5_3_fillcell.odb
	$(switch_orfs) do-5_route do-5_route.sdc
$(SWITCH)/6_final.gds: $(SWITCH)/5_route.odb
	$(switch_orfs) do-finish do-gds

switch-place: $(SWITCH)/3_place.odb
switch-cts: $(SWITCH)/4_cts.odb
switch-grt: $(SWITCH)/5_1_grt.odb
switch-route: $(SWITCH)/5_2_route.odb
switch-route-eco: $(SWITCH)/5_3_fillcell.odb
switch: $(SWITCH)/6_final.gds switch-views

# Views of the narrow switch for the top, one corner a session, from its
# routed database, or from its global route for a top run ahead of that
VIEWS := $(ROOT)/build/flow/views_narrow
IMPL_VIEWS := $(ROOT)/build/flow/views_narrow_impl
switch_views = $(switch_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl CORNERS=$(1) \
  ABSTRACT_ODB=$(2) VIEWS_DIR=$(3)/fls_switch RUN_LOG_NAME_STEM=views_$(1)
$(IMPL_VIEWS)/fls_switch/fls_switch_fast.lib: $(SWITCH)/5_1_grt.odb
	$(call switch_views,slow,5_1_grt.odb,$(IMPL_VIEWS)) && $(call switch_views,typical,5_1_grt.odb,$(IMPL_VIEWS)) && \
	  $(call switch_views,fast,5_1_grt.odb,$(IMPL_VIEWS))
$(VIEWS)/fls_switch/fls_switch_fast.lib: $(SWITCH)/6_final.gds
	$(call switch_views,slow,6_final.odb,$(VIEWS)) && $(call switch_views,typical,6_final.odb,$(VIEWS)) && \
	  $(call switch_views,fast,6_final.odb,$(VIEWS))
switch-views-impl: $(IMPL_VIEWS)/fls_switch/fls_switch_fast.lib
switch-views: $(VIEWS)/fls_switch/fls_switch_fast.lib

# TOP
# The top reads base's port views and GDS, which must stay the files that
# its floorplan started from, and the narrow switch's views (TOP_VIEWS names
# the impl views for a run ahead of the switch's detailed route).
TOP_BASE := $(call results,fls_top,base)
TOP := $(call results,fls_top,narrow)
TOP_REPORTS := $(ROOT)/build/flow/fls_top/reports/asap7/fls_top/narrow
TOP_VIEWS ?= $(VIEWS)
PORT_FILES := $(ROOT)/build/flow/views/fls_port/fls_port.lef \
  $(foreach corner,slow typical fast,$(ROOT)/build/flow/views/fls_port/fls_port_$(corner).lib) \
  $(call results,fls_port,base)/6_final.gds
# Digests by content; the GDS's by its records without the dates that each
# later GDS merge writes anew (scripts/file_digest.py; release run 1.0 found
# sha256sum failing on the port's GDS after a merge that left its geometry as
# it was)
DIGEST := python3 $(ROOT)/scripts/file_digest.py
top_orfs = $(call narrow_orfs,fls_top) NARROW_VIEWS_DIR=$(TOP_VIEWS)

$(TOP)/eco_start.def: $(TOP_BASE)/3_place.odb
	mkdir -p $(TOP)
	ODB=$< DEF=$@ openroad -exit -no_splash -threads 1 $(ECO)/write_def.tcl
$(TOP)/2_floorplan.odb: $(TOP)/eco_start.def $(TOP_VIEWS)/fls_switch/fls_switch_fast.lib $(ECO)/top_floorplan.tcl $(ECO)/fls_top.mk
	$(DIGEST) write $(TOP)/port_files.digest $(PORT_FILES)
	$(top_orfs) run RUN_SCRIPT=$(ECO)/top_floorplan.tcl RUN_LOG_NAME_STEM=2_eco_floorplan \
	  ECO_START_DEF=$(TOP)/eco_start.def ECO_START_SDC=$(TOP_BASE)/3_place.sdc
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb
	$(DIGEST) check $(TOP)/port_files.digest
	$(top_orfs) do-place
$(TOP)/4_cts.odb: $(TOP)/3_place.odb
	$(DIGEST) check $(TOP)/port_files.digest
	$(top_orfs) do-cts
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_0_grt_repair
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
# Detailed route with base's hook, which keeps the router's database; then
# the names that kept DEF's '\/' given a plain '/' (top_names.tcl, so that
# the flow's SPEF finds them: flow/common/spef.tcl); then,
# as base's stages of flow/Makefile, each from its saved input: the routed
# slew, hold and threshold-voltage ECOs (route_eco.tcl, eco_vt.tcl) on the
# router's database, kept as 5_2_route_hook.odb, with the route ECO's detours
# routed again between them on guides of their own span (flow/common/detour.tcl); base's routed setup and slew
# ECO (flow/fls_top/setup_eco.tcl) and threshold-voltage swaps after it at
# base's margin; then fill
SETUP_VT_MARGIN := 20
# The detour step's test and guides are base's (flow/fls_top/config.mk): a
# detour's new guides are its pins' span widened by 2 um on each side, and a
# net whose guides leave its pins' box by more than 60 um is a detour too
# (base's routed top: 51.8 um at most, top run 15b)
$(TOP)/5_2_route_dr.odb: $(TOP)/5_1_grt.odb
	$(DIGEST) check $(TOP)/port_files.digest
	$(top_orfs) do-5_2_route
$(TOP)/5_2_route_eco.odb: $(TOP)/5_2_route_dr.odb $(ECO)/top_names.tcl
	cp $(TOP)/5_2_route_dr.odb $(TOP)/5_2_route.odb
	$(top_orfs) run RUN_SCRIPT=$(ECO)/top_names.tcl RUN_LOG_NAME_STEM=5_names
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(TOP)/5_2_route.odb $@
$(TOP)/5_2_route_hook.odb: $(TOP)/5_2_route_eco.odb $(ROOT)/flow/common/detour.tcl
	cp $(TOP)/5_2_route_eco.odb $(TOP)/5_2_route.odb
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt
	cp $(TOP)/5_2_route.odb $@
# The setup ECO's partition pin buffers take the same incremental global
# route, so the detour step runs again after it (5_detour2); then base's
# later setup passes (flow/Makefile), which stop at once if nothing fails
SETUP_ECO_PASSES := 2 3 4
$(TOP)/5_2_route_setup.odb: $(TOP)/5_2_route_hook.odb
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/setup_eco.tcl RUN_LOG_NAME_STEM=5_setup_eco
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour2 ECO_DETOUR_STEM=5_detour2
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_setup_vt ECO_VT_STEM=5_setup_vt \
	  ECO_SETUP_MARGIN=$(SETUP_VT_MARGIN)
	for pass in $(SETUP_ECO_PASSES); do \
	  cp $(TOP)/5_2_route.odb $(TOP)/5_2_route_vt.odb && \
	  $(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/setup_eco.tcl RUN_LOG_NAME_STEM=5_setup_eco$$pass \
	    SETUP_ECO_ODB=5_2_route_vt.odb SETUP_ECO_STEM=5_setup_eco$$pass || exit 1; \
	  report=$(TOP_REPORTS)/5_setup_eco$$pass.rpt; \
	  grep -q '^FIGURE setup_eco_needed 0' $$report && break; \
	  grep -q '^FIGURE setup_eco_removed_buffers 0' $$report && grep -q '^FIGURE setup_eco_deferred 0' $$report && break; \
	done; true
	cp $(TOP)/5_2_route.odb $@
# Slews that no driver size clears (eco/narrow/top_split.tcl: the far half of
# a net's loads behind a buffer of their own, routed on span guides); then
# fill
$(TOP)/5_2_route_split.odb: $(TOP)/5_2_route_setup.odb $(ECO)/top_split.tcl
	cp $(TOP)/5_2_route_setup.odb $(TOP)/5_2_route.odb
	$(top_orfs) run RUN_SCRIPT=$(ECO)/top_split.tcl RUN_LOG_NAME_STEM=5_split ECO_SPLIT_BUFFER=BUFx6f_ASAP7_75t_L
	cp $(TOP)/5_2_route.odb $@
# Setup by driver size at base's 20 ps margin for flat timing
# (eco/narrow/top_size.tcl; narrow ECO run 6c: flat -0.5 ps at two clock gate
# enables, where the swaps found no gain); then fill
$(TOP)/5_route.odb: $(TOP)/5_2_route_split.odb $(ECO)/top_size.tcl
	cp $(TOP)/5_2_route_split.odb $(TOP)/5_2_route.odb
	$(top_orfs) run RUN_SCRIPT=$(ECO)/top_size.tcl RUN_LOG_NAME_STEM=5_size \
	  ECO_SIZE_MARGIN=$(SETUP_VT_MARGIN) ECO_SIZE_HOLD_FLOOR=3 ECO_SIZE_ROUNDS=3
	$(top_orfs) do-5_3_fillcell do-5_route do-5_route.sdc
# Base's clock ECO (flow/fls_top/clock_eco.tcl), by hand and not in the
# chain, on whatever 5_2_route.odb holds (the size stage's result), with the
# windows that the narrow make measure-clock wrote with CROSSING_WINDOWS from
# the sign-off outputs of narrow top run 7e (eco/narrow/clock_windows.txt);
# then base's hold ECO of single endpoints at FF and SS for the paths into
# the registers that it delayed, and the detour step; then fill, after which
# make top redoes the finish. Out of the chain since clock ECO run 2
# (narrow top run 7g: the repeaters ahead of the switch came out late, 143
# pins over; runs/clock_eco.rst).
CLOCK_ECO_WINDOWS ?= $(ECO)/clock_windows.txt
CLOCK_ECO_MARGIN ?= 5
CLOCK_ECO_STAGES ?= 4
CLOCK_ECO_SPAN_UM ?= 20
top-clock-eco:
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/clock_eco.tcl RUN_LOG_NAME_STEM=5_clock_eco \
	  CLOCK_ECO_WINDOWS=$(CLOCK_ECO_WINDOWS) CLOCK_ECO_MARGIN=$(CLOCK_ECO_MARGIN) CLOCK_ECO_STAGES=$(CLOCK_ECO_STAGES) \
	  CLOCK_ECO_SPAN_UM=$(CLOCK_ECO_SPAN_UM)
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/fls_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_hold_eco HOLD_ECO_CORNERS='fast slow'
	$(top_orfs) run RUN_SCRIPT=$(ROOT)/flow/common/detour.tcl RUN_LOG_NAME_STEM=5_detour3 ECO_DETOUR_STEM=5_detour3
	rm -f $(TOP)/5_3_fillcell.odb $(TOP)/5_route.odb $(TOP)/5_route.sdc
	$(top_orfs) do-5_3_fillcell do-5_route do-5_route.sdc
$(TOP)/6_final.gds: $(TOP)/5_route.odb $(VIEWS)/fls_switch/fls_switch_fast.lib
	$(DIGEST) check $(TOP)/port_files.digest
	$(top_orfs) NARROW_VIEWS_DIR=$(VIEWS) do-finish do-gds

top-floorplan: $(TOP)/2_floorplan.odb
top-eco: $(TOP)/5_2_route_hook.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top: $(TOP)/6_final.gds

# The port's views and GDS against the copy of their digests taken at the floorplan
check-port:
	$(DIGEST) check $(TOP)/port_files.digest

# POWER FEED POINTS of the narrow top for sign-off's IR check, from its routed
# database (TOP_ODB may name an earlier stage: the grid is made at the floorplan)
TOP_ODB ?= $(TOP)/6_final.odb
.PHONY: sources
sources:
	mkdir -p $(ROOT)/build/sources
	ODB=$(TOP_ODB) OUT=$(ROOT)/build/sources/fls_top_narrow.sources.toml \
	  openroad -exit -no_splash -threads 1 $(ROOT)/scripts/power_sources.tcl

# HAND-OFF of the narrow top in build/handoff/fls_top_narrow, as flow/Makefile
# makes base's: Liberty one corner a session from an SDC without driving
# cells (the typical one with the partitions' typical views, which the
# configuration does not list), each mode's SDC, the netlist, the GDS, and the
# one extraction under each corner's name
HANDOFF := $(ROOT)/build/handoff/fls_top_narrow
top_handoff = $(call narrow_orfs,fls_top) NARROW_VIEWS_DIR=$(VIEWS) run HANDOFF_DIR=$(HANDOFF)
top_handoff_view = $(top_handoff) RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl CORNERS=$(1) \
  ABSTRACT_ODB=6_final.odb ABSTRACT_DIR=$(HANDOFF) RUN_LOG_NAME_STEM=handoff_$(1)
# (one word each: a line break inside the quotes reached the session as part
# of the port's file name)
TYPICAL_LIBS := $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(ROOT)/build/flow/views/fls_port/fls_port_typical.lib \
  $(VIEWS)/fls_switch/fls_switch_typical.lib
.PHONY: handoff
handoff: $(TOP)/6_final.gds
	$(call top_handoff_view,slow)
	$(call top_handoff_view,typical) TYPICAL_LIB_FILES='$(TYPICAL_LIBS)'
	$(call top_handoff_view,fast)
	$(top_handoff) RUN_SCRIPT=$(ROOT)/flow/common/handoff.tcl SIGNOFF_MODE=func RUN_LOG_NAME_STEM=handoff_func
	$(top_handoff) RUN_SCRIPT=$(ROOT)/flow/common/handoff.tcl SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	cp $(TOP)/6_final.gds $(HANDOFF)/fls_top.gds
	for corner in SS TT FF; do cp $(TOP)/6_final.spef $(HANDOFF)/fls_top_$$corner.spef; done

# SIGN-OFF of the narrow levels, each whole, switch first: the top's levels
# check needs the switch's run under build/signoff
SIGNOFF := $(ROOT)/build/signoff
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-switch signoff-top
signoff: signoff-switch signoff-top
signoff-switch signoff-top: signoff-%:
	mkdir -p $(SIGNOFF)
	cd $(ROOT) && signoff run signoff/fls_$*_narrow.toml --out build/signoff/fls_$*_narrow $(SIGNOFF_ARGS) \
	  > build/signoff/fls_$*_narrow.log 2>&1; tail -n 1 build/signoff/fls_$*_narrow.log
signoff-top: $(ROOT)/build/sources/fls_top_narrow.sources.toml
$(ROOT)/build/sources/fls_top_narrow.sources.toml: $(TOP)/6_final.gds
	$(MAKE) -f $(ECO)/Makefile sources

# PROJECT MEASUREMENTS of the narrow revision, as on base: from the narrow
# levels' sign-off outputs with base's port, and from the narrow databases
MEASURE := openroad -exit -no_splash -threads 1
narrow_netlists = TOP_NETLIST=$(SIGNOFF)/fls_top_narrow/layout/final.v \
  TOP_SPEF=$(SIGNOFF)/fls_top_narrow/parasitics/$(1).spef \
  PORT_NETLIST=$(SIGNOFF)/fls_port/layout/final.v PORT_SPEF=$(SIGNOFF)/fls_port/parasitics/$(1).spef \
  SWITCH_NETLIST=$(SIGNOFF)/fls_switch_narrow/layout/final.v \
  SWITCH_SPEF=$(SIGNOFF)/fls_switch_narrow/parasitics/$(1).spef
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
.PHONY: measure flat measure-clock measure-ir-top measure-ir-sum measure-utilization measure-channels measure-slvt scan
measure: flat measure-clock measure-ir-sum measure-utilization measure-channels measure-slvt scan
flat:
	mkdir -p $(ROOT)/build/flat/narrow
	status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; spef=$$([ $$corner = slow ] && echo SS || echo FF); \
	  MODE=$$mode CORNER=$$corner OUT=$(ROOT)/build/flat/narrow/$$run \
	  $(call narrow_netlists,$$spef) sta -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/flat_timing.tcl \
	    > $(ROOT)/build/flat/narrow/$$run.log 2>&1; tail -n 1 $(ROOT)/build/flat/narrow/$$run.log; \
	  grep -q '^flat_timing: PASS' $(ROOT)/build/flat/narrow/$$run.log || status=1; \
	done; exit $$status
measure-clock:
	$(call narrow_netlists,SS) sta -no_splash -exit $(ROOT)/scripts/measure_clock.tcl
# The top's grid solved with each partition's current where its cells are
# (scripts/measure_ir_top.py, as base's make measure-ir-top), the stand-in
# for sign-off's ir check, which loads a hardened partition at one row; the
# sum then adds each partition's own worst drop
IR_SUPPLY_V := 0.7
measure-ir-top:
	cd $(ROOT) && python3 scripts/measure_ir_top.py --top build/signoff/fls_top_narrow \
	  --config signoff/fls_top_narrow.toml --partition fls_port=build/signoff/fls_port \
	  --partition fls_switch=build/signoff/fls_switch_narrow --supply $(IR_SUPPLY_V) --out build/measure/ir_top_narrow
measure-ir-sum: measure-ir-top
	python3 $(ROOT)/scripts/measure_ir_sum.py $(ROOT)/build/measure/ir_top_narrow/summary.json \
	  $(SIGNOFF)/fls_port $(SIGNOFF)/fls_switch_narrow
measure-utilization measure-channels measure-slvt: measure-%:
	REVISION=narrow $(MEASURE) $(ROOT)/scripts/measure_$*.tcl
scan:
	SCAN_VARIANT=narrow SCAN_STAGE=6_final $(ROOT)/tests/scan/run.sh fls_port fls_switch fls_top
