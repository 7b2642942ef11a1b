ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
REPORT_ODB ?= 3_6_place_repair_timing.odb

# Stages are redone when their inputs change in content, not in date: the
# checkout is laid anew each time, so unchanged files get their earlier dates back.
RESTAMP_FAILED := $(shell python3 $(ROOT)/scripts/restamp.py >&2 || echo failed)
$(if $(RESTAMP_FAILED),$(error scripts/restamp.py failed))

# DFFHQx4 has no scan twin, so synthesis must keep to DFFHQN.
# The platform sets DONT_USE_CELLS itself, so only the command line wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone; RVT and SLVT come in only through repair.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ROOT)/build/flow/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(if $(2),$(2),$(DONT_USE))' \
  $(EXTRA)

LEVELS := fls_port fls_switch fls_top

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-netlist $(level)-floorplan $(level)-place $(level)-report $(level)-picture $(level)-views $(level)-final $(level)-route-estimate $(level)-check $(level)-clean)

$(foreach level,$(LEVELS),$(eval $(level)-synth: ; $$(call orfs,$(level),$$(SYNTH_DONT_USE)) synth))

# The synthesized netlist alone, which needs no views of the partitions
$(foreach level,$(LEVELS),$(eval $(level)-netlist: ; $$(call orfs,$(level),$$(SYNTH_DONT_USE)) \
  $(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/1_2_yosys.v))

# The top reads the partitions' views, written from their routed databases
VIEWS_DIR := $(ROOT)/build/flow/views
fls_top-synth fls_top-floorplan fls_top-place: $(VIEWS_DIR)/fls_port/fls_port_fast.lib $(VIEWS_DIR)/fls_switch/fls_switch_fast.lib
$(foreach level,fls_port fls_switch,$(eval $(VIEWS_DIR)/$(level)/$(level)_fast.lib: \
  $(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/6_final.odb ; $$(MAKE) $(level)-views))
$(foreach level,fls_port fls_switch,$(eval $(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/6_final.odb: ; \
  $$(MAKE) $(level)-final))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(level)-synth ; $$(call orfs,$(level)) floorplan))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(level)-synth ; $$(call orfs,$(level)) place place_repair_timing))
# Clock tree, global and detailed route, fill, final report and GDS
$(foreach level,$(LEVELS),$(eval $(level)-final: $(level)-place ; $$(call orfs,$(level)) finish))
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
  ABSTRACT_ODB=$(ABSTRACT_ODB) VIEWS_DIR=$(VIEWS_DIR)/$(1)
$(foreach level,fls_port fls_switch,$(eval $(level)-views: ; \
  $$(call views_corner,$(level),slow) && $$(call views_corner,$(level),typical) && \
  $$(call views_corner,$(level),fast)))

# Figures and worst paths of a placed level
$(foreach level,$(LEVELS),$(eval $(level)-report: ; $$(call orfs,$(level)) run RUN_SCRIPT=$(ROOT)/scripts/report_placed.tcl REPORT_ODB=$(REPORT_ODB)))

# Picture of a placed level under runs/, drawn by KLayout from the database's boxes
$(foreach level,$(LEVELS),$(eval $(level)-picture: ; \
  ODB=$(ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(REPORT_ODB) \
  BOXES=$(ROOT)/build/flow/$(level)/picture.boxes openroad -exit -no_splash -threads 1 $(ROOT)/scripts/write_boxes.tcl && \
  klayout -zz -r $(ROOT)/scripts/save_picture.py -rd boxes=$(ROOT)/build/flow/$(level)/picture.boxes \
  -rd png=$(ROOT)/runs/$(level)_placed.png))
