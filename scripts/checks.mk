# ============================================================================
# checks.mk
# Scan shift, register count and hold-cell area checks
# ============================================================================

CHECKS_BUILD  := $(BUILD)/checks
CHECKS_FAULTS := $(CHECKS_BUILD)/faults
CHECKS_MODELS := $(KIT_CELLS)/verilog
CHECKS_SRAM   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CHECKS_MACRO  := sky130_sram_2kbyte_1rw1r_32x512_8
CHECKS_SRAM_MODEL := $(CHECKS_SRAM)/verilog/$(CHECKS_MACRO).v
CHECKS_SRAM_LIB   := $(CHECKS_SRAM)/lib/$(CHECKS_MACRO)_TT_1p8V_25C.lib
CHECKS_SRAM_LEF   := $(CHECKS_SRAM)/lef/$(CHECKS_MACRO).lef

.PHONY: scan-shift-ipm_tile scan-shift-ipm_top register-count

# ---------------------------------------------------------------- scan shift
# Layout stage whose netlist is simulated. The top holds the tile's final
# netlist, as it holds the hardened tile.
SCAN_STAGE      ?= 4_scan_stitch
TILE_SCAN_STAGE ?= final
SCAN_MAX_LENGTH := 2000
SCAN_SEED       := 1

ipm_tile_SCAN_LAYOUTS  ?= $(BUILD)/ipm_tile/$(SCAN_STAGE).odb
ipm_tile_SCAN_NETLISTS ?= $(ipm_tile_SCAN_LAYOUTS:.odb=.v)
ipm_tile_SCAN_CHAINS   := 3
ipm_tile_SCAN_LIBS     := $(LIB_TYPICAL)
ipm_tile_SCAN_MODELS   := $(CHECKS_MODELS)/primitives.v $(CHECKS_MODELS)/sky130_fd_sc_hd.v
ipm_tile_SCAN_BENCH    := --clock clk --reset rst_n=0 --control ps_valid=0 --control ps_error=0

# In reset ld_ready is low; after it, it rises once the idle state is seen,
# so only its value in reset is checked. apb_pready follows the judgement
# of an access and is low while no access is open, so it is not checked.
ipm_top_SCAN_LAYOUTS  ?= $(BUILD)/ipm_top/$(SCAN_STAGE).odb $(BUILD)/ipm_tile/$(TILE_SCAN_STAGE).odb
ipm_top_SCAN_NETLISTS ?= $(ipm_top_SCAN_LAYOUTS:.odb=.v)
ipm_top_SCAN_CHAINS   := 16
ipm_top_SCAN_LIBS     := $(LIB_TYPICAL) $(CHECKS_SRAM_LIB)
ipm_top_SCAN_MODELS   := $(ipm_tile_SCAN_MODELS) $(CHECKS_SRAM_MODEL)
ipm_top_SCAN_BENCH    := --clock clk --clock pclk --reset rst_n=0 --reset presetn=0 \
                         --control sol_valid=0 --control irq_done=0 --control apb_pslverr=0 \
                         --control-in-reset ld_ready=0

# $(call scan_shift,LEVEL,OUT_DIR,NETLISTS): chains traced from the
# netlist, a testbench written for them and run; true only on a pass
scan_shift = mkdir -p $(2) && \
  python3 scripts/scan_shift/trace_chains.py --top $(1) $(addprefix --netlist ,$(3)) \
    $(addprefix --liberty ,$($(1)_SCAN_LIBS)) --chains $($(1)_SCAN_CHAINS) \
    --max-length $(SCAN_MAX_LENGTH) --output $(2)/chains.json > $(2)/chains.rpt 2>&1 && \
  python3 scripts/scan_shift/make_bench.py --chains $(2)/chains.json $($(1)_SCAN_BENCH) \
    --define FUNCTIONAL --define UNIT_DELAY= $(addprefix --model ,$($(1)_SCAN_MODELS)) \
    $(addprefix --netlist ,$(3)) --bench $(2)/scan_shift_tb.sv --file-list $(2)/files.f >> $(2)/chains.rpt 2>&1 && \
  { $(call simulate,$(2)/files.f,scan_shift_tb,$(SCAN_SEED),$(2)/simulation.log); } && \
  grep -q '^scan shift passed' $(2)/simulation.log

# $(call scan_shift_summary,OUT_DIR)
scan_shift_summary = cat $(1)/chains.rpt; \
  if [ -f $(1)/simulation.log ]; then grep -v 'warning' $(1)/simulation.log | tail -20; fi

# Each stage writes its netlist beside its database, which is the target
# that make knows.
scan-shift-ipm_tile: $(ipm_tile_SCAN_LAYOUTS)
	$(call scan_shift,ipm_tile,$(CHECKS_BUILD)/scan_shift/ipm_tile,$(ipm_tile_SCAN_NETLISTS)) || { $(call scan_shift_summary,$(CHECKS_BUILD)/scan_shift/ipm_tile); exit 1; }
	$(call scan_shift_summary,$(CHECKS_BUILD)/scan_shift/ipm_tile)

scan-shift-ipm_top: $(ipm_top_SCAN_LAYOUTS)
	$(call scan_shift,ipm_top,$(CHECKS_BUILD)/scan_shift/ipm_top,$(ipm_top_SCAN_NETLISTS)) || { $(call scan_shift_summary,$(CHECKS_BUILD)/scan_shift/ipm_top); exit 1; }
	$(call scan_shift_summary,$(CHECKS_BUILD)/scan_shift/ipm_top)

# ---------------------------------------------------------------- register count
# The synthesized top with the tile's netlist once both exist, otherwise
# the RTL as Yosys elaborates it.
REGISTER_TOP_NETLIST  ?= $(BUILD)/synth/ipm_top/synth.v
REGISTER_TILE_NETLIST ?= $(BUILD)/synth/ipm_tile/synth.v
REGISTER_LIBS         := $(LIB_TYPICAL) $(CHECKS_SRAM_LIB)

ifneq ($(wildcard $(REGISTER_TOP_NETLIST)),)
REGISTER_INPUTS := $(REGISTER_TOP_NETLIST) $(REGISTER_TILE_NETLIST)
REGISTER_SOURCE := $(addprefix --netlist ,$(REGISTER_INPUTS))
else
REGISTER_INPUTS := $(DESIGN_ROOT)/ipm_top.json
REGISTER_SOURCE := --rtl $(REGISTER_INPUTS)
endif

# $(call register_count,SOURCE,OUT_DIR)
register_count = python3 scripts/register_count.py $(1) $(addprefix --liberty ,$(REGISTER_LIBS)) \
  --work $(2) --report $(2)/register_count.rpt

register-count: $(REGISTER_INPUTS)
	$(call register_count,$(REGISTER_SOURCE),$(CHECKS_BUILD)/register_count)

# ---------------------------------------------------------------- hold cells
# $(call hold_area,DEF,REPORT,OPTIONS)
hold_area = python3 scripts/hold_buffer_area.py --def $(1) --lef $(TECH_LEF) --lef $(CELL_LEF) \
  --lef $(CHECKS_SRAM_LEF) $(3) --report $(2)

.PHONY: $(addprefix hold-area-,$(LEVELS))
$(addprefix hold-area-,$(LEVELS)): hold-area-%: $(BUILD)/%/final.odb
	$(call hold_area,$(BUILD)/$*/final.def,$(CHECKS_BUILD)/hold_area/$*.rpt,$(addprefix --lef ,$(filter %.lef,$^)))

hold-area-ipm_top: $(BUILD)/ipm_tile/views/ipm_tile.lef

# ---------------------------------------------------------------- bad inputs
include tests/checks/bad_inputs.mk

# ---------------------------------------------------------------- four-state reset
# ipm_top from an unknown start; no control output may be unknown after
# both resets, and every region leaves reset at its stated clk edge
# (tests/fourstate/run.sh). With +hold_reset_unknown, rst_n is left
# undriven, and with +late_tile_reset one tile is held in reset two edges
# longer; the check must fail on each.
FOURSTATE_DIR := $(CHECKS_BUILD)/fourstate
FOURSTATE_MODEL := $(FOURSTATE_DIR)/sram_model.v
FOURSTATE_CELLS := -DFUNCTIONAL -DUNIT_DELAY= -v $(CHECKS_MODELS)/primitives.v -v $(CHECKS_MODELS)/sky130_fd_sc_hd.v
fourstate_run = FOURSTATE_SIM="$(FOURSTATE_SIM)" FOURSTATE_EXTRA_FILES="$(FOURSTATE_CELLS) $(abspath $(FOURSTATE_MODEL))" \
  FOURSTATE_WORK=$(1) tests/fourstate/run.sh $(2)

.PHONY: fourstate test-fourstate
$(FOURSTATE_MODEL): $(CHECKS_SRAM_MODEL)
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

fourstate: $(FOURSTATE_MODEL)
	$(call fourstate_run,$(FOURSTATE_DIR)/run)

test-fourstate: $(FOURSTATE_MODEL)
	if $(call fourstate_run,$(FOURSTATE_DIR)/bad,+hold_reset_unknown); then \
	  echo "the four-state check passed with rst_n undriven"; exit 1; fi
	grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/bad/run.log
	if $(call fourstate_run,$(FOURSTATE_DIR)/late,+late_tile_reset); then \
	  echo "the four-state check passed with a late tile reset"; exit 1; fi
	grep -q 'FOURSTATE order after both resets: u_tile2 released at clk edge 6' $(FOURSTATE_DIR)/late/run.log
