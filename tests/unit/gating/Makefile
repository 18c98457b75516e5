# ============================================================================
# Makefile
# Gated units against the release RTL
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

PDK_ROOT ?= /opt/pdk
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD    := $(ROOT)/build/unit_gating
FILES    := tests/unit/gating/gating.f
SEEDS    ?= 1 2 3
THREADS  ?= 2

export PDK_ROOT

include $(ROOT)/tools/tools.mk

# Release 1.1's RTL, before every held register group was gated. Its
# changed units are renamed with a ref_ prefix, so that both versions
# link into one bench.
REFERENCE_COMMIT := fc4855d
REFERENCE_UNITS  := ipm_add4 ipm_rbn ipm_sram ipm_step ipm_handshake_src ipm_handshake_dst \
                    ipm_apb_regs ipm_host_ctrl ipm_host_stream ipm_host
RENAME           := $(subst $(eval) ,|,$(strip $(REFERENCE_UNITS)))

PASS_LINE := ^gating: 1 passed, 0 failed$$

.PHONY: all reference sim verilator
all: sim verilator selftest

# The macro's model, quiet, as the four-state check takes it
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

reference:
	@mkdir -p $(BUILD)/reference
	@sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(BUILD)/reference/sram_model.v
	@grep -q 'parameter VERBOSE = 0' $(BUILD)/reference/sram_model.v
	@cd $(ROOT); for unit in $(REFERENCE_UNITS); do \
	    git show $(REFERENCE_COMMIT):rtl/$$unit.sv \
	      | sed -E 's/\b($(RENAME))\b/ref_\1/g' > $(BUILD)/reference/ref_$$unit.sv; \
	    grep -q "^module ref_$$unit" $(BUILD)/reference/ref_$$unit.sv; \
	done

sim: reference
	@cd $(ROOT); for seed in $(SEEDS); do \
	    log=$(BUILD)/sim_seed$$seed.log; \
	    $(call simulate,$(FILES),tb,$$seed,$$log) || { tail -20 $$log; exit 1; }; \
	    grep -E -q '$(PASS_LINE)' $$log || { tail -20 $$log; exit 1; }; \
	    grep '^gating:' $$log; \
	done

# ---------------------------------------------------------------- Verilator
verilator: reference
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT); verilator --binary --timing -j $(THREADS) --top-module tb -f $(FILES) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --Mdir $(BUILD)/verilator -o tb_gating > $(BUILD)/verilator/build.log 2>&1 \
	    || { tail -20 $(BUILD)/verilator/build.log; exit 1; }
	@for seed in $(SEEDS); do \
	    log=$(BUILD)/verilator_seed$$seed.log; \
	    $(BUILD)/verilator/tb_gating +seed=$$seed > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E -q '$(PASS_LINE)' $$log || { tail -20 $$log; exit 1; }; \
	    grep -E '$(PASS_LINE)' $$log; \
	done

# ---------------------------------------------------------------- self-test
# Each broken copy of a unit must make the bench fail: the status beat's
# load left off the output gate, a port 1 read captured a cycle early, and
# scalar gates that stay shut in reset.
BREAKS := ipm_host_stream ipm_sram ipm_step

$(BUILD)/broken/ipm_host_stream.sv: $(ROOT)/rtl/ipm_host_stream.sv
	@mkdir -p $(dir $@)
	sed -E 's/\.en      \(move \|\| load_status\)/.en      (move)/' $< > $@

$(BUILD)/broken/ipm_sram.sv: $(ROOT)/rtl/ipm_sram.sv
	@mkdir -p $(dir $@)
	sed -E 's/\.en      \(p1_read_q\)/.en      (p1_active)/' $< > $@

$(BUILD)/broken/ipm_step.sv: $(ROOT)/rtl/ipm_step.sv
	@mkdir -p $(dir $@)
	sed -E "s/\.rst_n   \(rst_n\)/.rst_n   (1'b1)/" $< > $@

.PHONY: selftest
selftest: reference $(addprefix $(BUILD)/broken/,$(addsuffix .sv,$(BREAKS)))
	@cd $(ROOT); for unit in $(BREAKS); do \
	    broken=$(BUILD)/broken/$$unit.sv; dir=$(BUILD)/broken_$$unit; mkdir -p $$dir; \
	    if cmp -s rtl/$$unit.sv $$broken; then echo "selftest $$unit: the edit changed nothing"; exit 1; fi; \
	    sed "s#^rtl/$$unit.sv\$$#$$broken#" $(FILES) > $$dir/files.f; \
	    grep -q "^$$broken" $$dir/files.f; \
	    if $(call simulate,$$dir/files.f,tb,1,$$dir/sim.log); then \
	      echo "selftest $$unit: the bench passed a broken unit"; exit 1; fi; \
	    grep -E -q '^gating: [0-9]+ compares, [1-9][0-9]* mismatches' $$dir/sim.log \
	      || { tail -20 $$dir/sim.log; echo "selftest $$unit: no mismatch reported"; exit 1; }; \
	    echo "selftest $$unit: failed as it must, $$(grep -m1 -o '^gating: [0-9]* compares, [0-9]* mismatches' $$dir/sim.log)"; \
	done
