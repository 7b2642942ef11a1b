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

.PHONY: test lint unit unit-% pytest bench function early-% check-floorplan vectors model \
        fourstate scan place-port early-fls_port early-fls_switch early-fls_top synth place views \
        signoff clean

# CI
test: lint unit pytest fourstate function check-floorplan early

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

# SIGN-OFF FUNCTION CHECKS: bench, coverage and mutants at every level
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

# PLACED PORT PARTITION: the flow through placement, its floorplan and scan targets, its chains
place-port:
	$(MAKE) -C flow fls_port-place NUM_CORES=$(THREADS)

check-floorplan: place-port
	$(MAKE) -C flow fls_port-check
	tests/scan/run.sh fls_port

# EARLY CONSTRAINT CHECKS: the placed port partition, the other levels' synthesized netlists
early: early-fls_port early-fls_switch early-fls_top

early-fls_port: place-port
	signoff run signoff/fls_port.toml --early build/flow/fls_port/results/asap7/fls_port/base/3_place.odb --out build/signoff/fls_port.early

early-fls_switch early-fls_top: early-%:
	$(MAKE) -C flow $*-synth NUM_CORES=$(THREADS)
	signoff run signoff/$*.toml --early build/flow/$*/results/asap7/$*/base/1_2_yosys.v --out build/signoff/$*.early

# IMPLEMENTATION
synth:
	for level in $(LEVELS); do $(MAKE) -C flow $$level-synth NUM_CORES=$(THREADS) || exit 1; done

place:
	for level in $(LEVELS); do $(MAKE) -C flow $$level-place NUM_CORES=$(THREADS) || exit 1; done

# FULL SIGN-OFF (hours; outside CI)
signoff:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; done

clean:
	rm -rf build/unit build/signoff
