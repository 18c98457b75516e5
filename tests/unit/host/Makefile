# ============================================================================
# Makefile
# Host interface unit testbench
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/unit_host
FILES   := tests/unit/host/host.f
SEEDS   ?= 1 2 3
THREADS ?= 2

include $(ROOT)/tools/tools.mk

# A run passes only on a zero exit status together with the bench's own
# closing line, so a run that stops early is never taken for a pass.
PASS_LINE := ^host: [0-9]+ passed, 0 failed$$

.PHONY: all sim verilator
all: sim verilator

# ---------------------------------------------------------------- simulator
sim:
	@mkdir -p $(BUILD)
	@cd $(ROOT); for seed in $(SEEDS); do \
	    log=$(BUILD)/sim_seed$$seed.log; \
	    $(call simulate,$(FILES),tb,$$seed,$$log) || { tail -20 $$log; exit 1; }; \
	    grep -E -q '$(PASS_LINE)' $$log || { tail -20 $$log; exit 1; }; \
	    grep -E '$(PASS_LINE)' $$log; \
	done

# ---------------------------------------------------------------- Verilator
verilator:
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT); verilator --binary --timing -j $(THREADS) --top-module tb -f $(FILES) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --Mdir $(BUILD)/verilator -o tb_host > $(BUILD)/verilator/build.log 2>&1 \
	    || { tail -20 $(BUILD)/verilator/build.log; exit 1; }
	@for seed in $(SEEDS); do \
	    log=$(BUILD)/verilator_seed$$seed.log; \
	    $(BUILD)/verilator/tb_host +seed=$$seed > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E -q '$(PASS_LINE)' $$log || { tail -20 $$log; exit 1; }; \
	    grep -E '$(PASS_LINE)' $$log; \
	done
