HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../../build/model/murphi)
THREADS ?= 2
LIMIT ?= 300

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := link rx_pipe

.PHONY: all $(MODELS) counterexamples clean

all: $(MODELS) counterexamples

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: $(HERE)%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on "No error found" within the time limit.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || true
	grep -A6 "^Status" $(BUILD)/$@.log
	grep -q "No error found" $(BUILD)/$@.log

# COUNTEREXAMPLES
# Each variant restores a rule as first written and must fail with the named property.
$(BUILD)/rx_pipe_no_up_check.m: $(HERE)rx_pipe.m | $(BUILD)
	sed 's/ACCEPT_NEEDS_UP: true;/ACCEPT_NEEDS_UP: false;/' $< > $@

$(BUILD)/rx_pipe_poison_rollback.m: $(HERE)rx_pipe.m | $(BUILD)
	sed 's/rollback := s2.wr_done & !s2.poison & !s2.crc_ok;/rollback := s2.wr_done \& !accept;/' $< > $@

$(BUILD)/link_no_quiet.m: $(HERE)link.m | $(BUILD)
	sed 's/return !holds_old(e, e) & !holds_old(other(e), e);/return true;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

counterexamples: $(BUILD)/rx_pipe_no_up_check $(BUILD)/rx_pipe_poison_rollback $(BUILD)/link_no_quiet
	timeout $(LIMIT) $(BUILD)/rx_pipe_no_up_check > $(BUILD)/rx_pipe_no_up_check.log 2>&1 || true
	grep -q 'invariant "tentative tail at or one entry past the committed tail" failed' $(BUILD)/rx_pipe_no_up_check.log
	timeout $(LIMIT) $(BUILD)/rx_pipe_poison_rollback > $(BUILD)/rx_pipe_poison_rollback.log 2>&1 || true
	grep -q "Assertion failed: .*replayed flit behind a poisoned flit refused" $(BUILD)/rx_pipe_poison_rollback.log
	timeout $(LIMIT) $(BUILD)/link_no_quiet > $(BUILD)/link_no_quiet.log 2>&1 || true
	grep -q 'invariant "credits and partner entries within the receive buffer" failed' $(BUILD)/link_no_quiet.log
	@echo "counterexamples reproduced"

clean:
	rm -rf $(BUILD)
