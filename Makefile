# Burbot-FLS build, test and sign-off targets. Run from the repository root.
SHELL := /bin/bash
export TMPDIR ?= /tmp

PKG := rtl/pkg/fls_pkg.sv
RTL := $(PKG) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/switch/*.sv)) $(sort $(wildcard rtl/top/*.sv))
MODELS := $(sort $(wildcard rtl/models/*.sv))
CELLS := $(sort $(wildcard tb/cells/*.sv))
UNITS := rx port_pair switch top
THREADS ?= 4
LEVELS := fls_port fls_switch fls_top

LEVEL_SIGNOFF := $(addprefix signoff-,$(LEVELS))
.PHONY: $(LEVEL_SIGNOFF) test lint unit unit-% pytest bench function early-% check-floorplan vectors model \
        fourstate scan place-port early-fls_port early-fls_switch early-fls_top synth place views \
        measure measure-slvt measure-channels measure-utilization measure-clock measure-clock-port \
        measure-ir-top measure-ir-sum ir-test final signoff clean flat flat-test flow-test sources sram-views \
        unit-mutants check-phy-pins check-phy-pins-test narrow pin-orders pin-moves pin-moves-test digest-test handoff-base handoff-narrow

# CI
test: lint unit unit-mutants pytest flat-test flow-test ir-test pin-moves-test digest-test fourstate function check-floorplan early

# LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) $(MODELS) $(CELLS) --top-module fls_top

# UNIT BENCHES
unit: $(addprefix unit-,$(UNITS))

unit-%:
	mkdir -p build/unit
	verilator --binary --timing -Wno-fatal -j $(THREADS) -f tests/unit/$*.f --top-module $*_tb -Mdir build/unit/$* > build/unit/$*.build.log 2>&1 || (tail -30 build/unit/$*.build.log; exit 1)
	build/unit/$*/V$*_tb | tee build/unit/$*.log | tail -3
	test "$$(tail -n 1 build/unit/$*.log | grep -c 'BENCH PASS')" = 1 || test "$$(grep -c '^BENCH PASS' build/unit/$*.log)" -ge 1

# The switch's unit bench against copies of the RTL with sign-off's surviving
# mutants 11, 102 (switch draw) and 99 (top draw) forced in: each must fail
# (tests/unit/mutants/run.sh; runs/fls_switch_mutants_unit.rst)
unit-mutants:
	THREADS=$(THREADS) tests/unit/mutants/run.sh

# FOUR-STATE AND SCAN SIMULATIONS (scan needs each level placed)
fourstate:
	tests/fourstate/run.sh

scan:
	tests/scan/run.sh $(SCAN_LEVELS)

# REFERENCE MODEL
pytest:
	python3 -m pytest -q model

vectors:
	python3 model/gen_vectors.py

model:
	$(MAKE) -C model/murphi

# SRAM VIEWS without the kit's power groups, read by the flow and by sign-off
sram-views:
	test -n "$(FLOW_HOME)"
	python3 scripts/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/sram fakeram7_128x64 fakeregfile_64x64

# SIGN-OFF FUNCTION CHECKS: bench, coverage and mutants at every level
function: sram-views
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

# PLACED PORT PARTITION: the flow through placement, its floorplan and scan targets, its chains
place-port:
	$(MAKE) -C flow fls_port-place NUM_CORES=$(THREADS)

check-floorplan: place-port
	mkdir -p build/check
	$(MAKE) --no-print-directory -C flow fls_port-check > build/check/fls_port.floorplan.log 2>&1 || true
	grep -E '^(PASS|FAIL|CHECK)' build/check/fls_port.floorplan.log
	python3 scripts/open_items.py fls_port build/check/fls_port.floorplan.log '^CHECK (PASS|FAIL) fls_port'
	tests/scan/run.sh fls_port

# EARLY CONSTRAINT CHECKS: the placed port partition, the other levels' synthesized netlists
early: sram-views early-fls_port early-fls_switch early-fls_top

early-fls_port: place-port
	signoff run signoff/fls_port.toml --early build/flow/fls_port/results/asap7/fls_port/base/3_place.odb --out build/signoff/fls_port.early

early-fls_switch early-fls_top: early-%:
	$(MAKE) -C flow $*-netlist NUM_CORES=$(THREADS)
	signoff run signoff/$*.toml --early build/flow/$*/results/asap7/$*/base/1_2_yosys.v --out build/signoff/$*.early

# POWER FEED POINTS of the top for sign-off's IR check, from its routed database.
# The committed copy (signoff/fls_top.sources.toml) must equal the built one:
# sign-off's rebuilt check compares them.
TOP_FINAL_ODB := build/flow/fls_top/results/asap7/fls_top/base/6_final.odb

sources:
	mkdir -p build/sources
	ODB=$(TOP_FINAL_ODB) OUT=build/sources/fls_top.sources.toml $(MEASURE) scripts/power_sources.tcl

# FLAT TIMING over the hierarchy, from each level's sign-off netlist and parasitics:
# setup at SS and hold at FF, in both modes (exit 1 when endpoints fail)
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

flat:
	mkdir -p build/flat
	status=0; for run in $(FLAT_RUNS); do \
	  MODE=$${run%-*} CORNER=$${run#*-} OUT=build/flat/$$run sta -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl \
	    > build/flat/$$run.log 2>&1; tail -n 1 build/flat/$$run.log; \
	  grep -q '^flat_timing: PASS' build/flat/$$run.log || status=1; \
	done; exit $$status

# The flat timing script on a tiny three-level design and broken copies of it
flat-test:
	tests/flat/run.sh

# Tests of the flow's own scripts that need no layout
flow-test:
	tclsh tests/flow/route_repair_test.tcl
	tclsh tests/flow/sink_groups_test.tcl
	tclsh tests/flow/clock_eco_test.tcl
	openroad -exit -no_splash -threads 1 tests/flow/chain_restitch_test.tcl
	openroad -exit -no_splash -threads 1 tests/flow/unwired_test.tcl

# PHY pins of the four port copies on the top's M3 and M5 tracks, on a top
# database from the floorplan on, and the same check held to a port moved by
# one M3 track (tests/cases/phy_pins), which it must fail
PHY_PINS_ODB ?= build/flow/fls_top/results/asap7/fls_top/base/2_1_floorplan.odb
check-phy-pins:
	ODB=$(PHY_PINS_ODB) openroad -exit -no_splash -threads 1 scripts/check_phy_pins.tcl

check-phy-pins-test:
	@if ODB=$(PHY_PINS_ODB) CASE=tests/cases/phy_pins/port2_one_track.txt \
	  openroad -exit -no_splash -threads 1 scripts/check_phy_pins.tcl; then \
	  echo "FAIL: check_phy_pins passed a port one track off"; exit 1; \
	else echo "PASS: check_phy_pins failed on a port one track off"; fi

# PROJECT MEASUREMENTS over all levels (flat figures and targets that sign-off does not judge)
MEASURE := openroad -exit -no_splash -threads 1
SPEF_CORNER ?= SS

measure: measure-slvt measure-channels measure-utilization measure-clock measure-ir-sum

measure-slvt measure-channels measure-utilization: measure-%:
	$(MEASURE) scripts/measure_$*.tcl

# Static drop of the top's grid with each partition's current drawn where its
# cells are, in place of sign-off's ir, which loads a partition at one row
# across its middle. Solved at the typical corner's supply, as sign-off's ir.
IR_SUPPLY_V := 0.7
measure-ir-top:
	python3 scripts/measure_ir_top.py --top build/signoff/fls_top --partition fls_port=build/signoff/fls_port \
	  --partition fls_switch=build/signoff/fls_switch --supply $(IR_SUPPLY_V) --out build/measure/ir_top

measure-ir-sum: measure-ir-top
	python3 scripts/measure_ir_sum.py build/measure/ir_top/summary.json build/signoff/fls_port build/signoff/fls_switch

# The sum on hand-made inputs
ir-test:
	tests/ir/run.sh

measure-clock:
	TOP_NETLIST=build/signoff/fls_top/layout/final.v TOP_SPEF=build/signoff/fls_top/parasitics/$(SPEF_CORNER).spef \
	PORT_NETLIST=build/signoff/fls_port/layout/final.v PORT_SPEF=build/signoff/fls_port/parasitics/$(SPEF_CORNER).spef \
	SWITCH_NETLIST=build/signoff/fls_switch/layout/final.v SWITCH_SPEF=build/signoff/fls_switch/parasitics/$(SPEF_CORNER).spef \
	sta -no_splash -exit scripts/measure_clock.tcl

measure-clock-port:
	ODB=build/flow/fls_port/results/asap7/fls_port/final/4_cts.odb OUT=build/measure/clock/fls_port $(MEASURE) scripts/measure_clock_export.tcl
	PORT_NETLIST=build/measure/clock/fls_port/fls_port.v PORT_SPEF=build/measure/clock/fls_port/fls_port.spef sta -no_splash -exit scripts/measure_clock.tcl

# HAND-OFF VIEWS of the block for chip integration, both revisions
# (build/handoff/fls_top, build/handoff/fls_top_narrow): GDS, LEF, Liberty at
# three corners, netlist, SPEF per corner and each mode's SDC, from the routed
# tops
handoff: handoff-base handoff-narrow

handoff-base:
	$(MAKE) -C flow fls_top-handoff NUM_CORES=$(THREADS)

handoff-narrow:
	$(MAKE) -f eco/narrow/Makefile handoff NUM_CORES=$(THREADS)

# PIN ORDERS of both revisions (doc/pins/), from the routed tops; NARROW_TOP_ODB
# may name an earlier stage of the narrow top, whose pins are fixed at its floorplan
NARROW_TOP_ODB ?= build/flow/fls_top/results/asap7/fls_top/narrow/6_final.odb
pin-orders:
	REVISION=base ODB=$(TOP_FINAL_ODB) OUT=doc/pins/fls_top_base.txt $(MEASURE) scripts/pin_order.tcl
	REVISION=narrow ODB=$(NARROW_TOP_ODB) OUT=doc/pins/fls_top_narrow.txt $(MEASURE) scripts/pin_order.tcl

# The late change's pin moves: only the AHB pins, to the new east edge in order
pin-moves:
	python3 scripts/pin_moves.py doc/pins/fls_top_base.txt doc/pins/fls_top_narrow.txt

# The pin-move script on good pairs (the AHB field in place, and raised as a
# whole) and on bad ones (a PHY pin moved and AHB pins swapped; one AHB pin
# raised by another height), which it must refuse
pin-moves-test:
	python3 scripts/pin_moves.py tests/cases/pin_moves/base.txt tests/cases/pin_moves/narrow.txt > /dev/null
	python3 scripts/pin_moves.py tests/cases/pin_moves/base.txt tests/cases/pin_moves/narrow_raised.txt > /dev/null
	! python3 scripts/pin_moves.py tests/cases/pin_moves/base.txt tests/cases/pin_moves/narrow_bad.txt > /dev/null
	! python3 scripts/pin_moves.py tests/cases/pin_moves/base.txt tests/cases/pin_moves/narrow_uneven.txt > /dev/null

# The narrow revision's digest of the port's files (scripts/file_digest.py):
# a GDS written again with new dates passes; a moved box, a renamed cell, a
# changed view, a cut GDS, a missing file and an unparsed line fail
digest-test:
	bash tests/flow/digest_test.sh

# IMPLEMENTATION
synth:
	for level in $(LEVELS); do $(MAKE) -C flow $$level-synth NUM_CORES=$(THREADS) || exit 1; done

place:
	for level in $(LEVELS); do $(MAKE) -C flow $$level-place NUM_CORES=$(THREADS) || exit 1; done

# ROUTED LEVELS: clock tree, routing and GDS of every level (the top reads the
# partitions' views, which the flow writes from their routed databases)
# Each level at the thread count of its runs of record, since results repeat
# exactly only at a fixed count. Each level's own make runs with -j1 (the ORFS
# stages of one level share its folders); make -jN runs independent levels side
# by side: the port and the switch, then the base top beside the narrow switch.
PORT_CORES ?= 4
SWITCH_CORES ?= 4
TOP_CORES ?= 8
.PHONY: final-fls_port final-fls_switch final-fls_top narrow-switch narrow-top \
        signoff-run-fls_port signoff-run-fls_switch signoff-run-fls_top signoff-run-narrow-switch \
        signoff-run-narrow-top
final: final-fls_port final-fls_switch final-fls_top
# The SRAM views are written once before the levels start side by side
final-fls_port final-fls_switch: sram-views
final-fls_port:
	$(MAKE) -j1 -C flow fls_port-final NUM_CORES=$(PORT_CORES)
final-fls_switch:
	$(MAKE) -j1 -C flow fls_switch-final NUM_CORES=$(SWITCH_CORES)
final-fls_top: final-fls_port final-fls_switch
	$(MAKE) -j1 -C flow fls_top-final NUM_CORES=$(TOP_CORES)

# NARROW REVISION (eco/narrow/): the switch and the top placed and routed again
# from base's databases, each at the thread count of its runs of record
NARROW_CORES ?= 3
NARROW_TOP_CORES ?= 8
narrow: narrow-switch narrow-top
narrow-switch: final-fls_switch
	$(MAKE) -j1 -f eco/narrow/Makefile switch NUM_CORES=$(NARROW_CORES)
narrow-top: final-fls_top narrow-switch
	$(MAKE) -j1 -f eco/narrow/Makefile top NUM_CORES=$(NARROW_TOP_CORES)

# FULL SIGN-OFF (hours; outside CI): make -j3 signoff builds both revisions and
# runs every level's sign-off as soon as its level (and, for a top, the levels
# check's partition runs) is there, whatever the verdict of the one before; the
# summary line of each is printed at the end, then the project's scripts run on
# each revision, and the recipe fails if any script fails. At -j3 the cores in
# use stay within 15 (base top 8, narrow switch 3, one sign-off run at
# SIGNOFF_JOBS).
SIGNOFF_JOBS ?= 4
release_signoff = $(MAKE) -j1 --no-print-directory $(1) SIGNOFF_ARGS="$(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS)"
signoff-run-fls_port: final-fls_port
	$(call release_signoff,signoff-fls_port)
signoff-run-fls_switch: final-fls_switch
	$(call release_signoff,signoff-fls_switch)
signoff-run-fls_top: final-fls_top signoff-run-fls_port signoff-run-fls_switch
	$(call release_signoff,signoff-fls_top)
signoff-run-narrow-switch: narrow-switch
	$(call release_signoff,-f eco/narrow/Makefile signoff-switch)
signoff-run-narrow-top: narrow-top signoff-run-fls_port signoff-run-narrow-switch
	$(call release_signoff,-f eco/narrow/Makefile signoff-top)
signoff: signoff-run-fls_port signoff-run-fls_switch signoff-run-fls_top signoff-run-narrow-switch \
         signoff-run-narrow-top
	tail -n 1 $(addprefix build/signoff/,$(addsuffix .log,$(LEVELS) fls_switch_narrow fls_top_narrow))
	status=0; \
	$(MAKE) -j1 -k measure flat fourstate scan || status=1; \
	$(MAKE) -j1 -k -f eco/narrow/Makefile measure NUM_CORES=$(THREADS) || status=1; \
	exit $$status

# One level's whole run; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
# The top's run compares the committed feed points with those built here
signoff-fls_top: sources
$(addprefix signoff-,$(LEVELS)): signoff-%: sram-views
	mkdir -p build/signoff
	signoff run signoff/$*.toml --out build/signoff/$* $(SIGNOFF_ARGS) > build/signoff/$*.log 2>&1; tail -n 1 build/signoff/$*.log

clean:
	rm -rf build/unit build/signoff
