# ============================================================================
# Makefile
# Synthesis and layout of every level, and the CI targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# ---------------------------------------------------------------- project
LEVELS          ?= ipm_tile ipm_top
THREADS         ?= 4
BUILD           ?= build
FLOW_ROOT       ?= flow
CONSTRAINT_ROOT ?= constraints
DESIGN_ROOT     ?= designs
IMAGE_DIR       ?= doc/images

# ---------------------------------------------------------------- kit
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PLATFORM  := $(FLOW_HOME)/platforms/sky130hd

LIB_SLOW       := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST       := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL    := $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF       := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF       := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS       := $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds
LAYER_TECH     := $(PLATFORM)/sky130hd.lyt
PIN_LAYERS     := 68 69 70 71
SDC_HELPER_DIR := /opt/signoff

# Scan twins are swapped in after the floorplan, and enable flops would
# become the slower sedfxtp, so synthesis uses neither. The drive-0 cells
# carry their nitride poly cut off the band that most cells share, and two
# of them abutting other cells broke rule npc.2 in run tile-route-2.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
                  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                  sky130_fd_sc_hd__*_0

export PDK_ROOT FLOW_HOME THREADS LIB_SLOW LIB_FAST LIB_TYPICAL TECH_LEF CELL_LEF

include tools/tools.mk

.DEFAULT_GOAL := ci

# ---------------------------------------------------------------- helpers
FORCE:

# $(call content_sum,SUM_FILE,FILES,WORDS): the sum file is rewritten, and
# so looks newer to make, only when the content of its inputs changes.
define content_sum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# $(call design_field,JSON,KEY): a list from the level's design file
design_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d.get(sys.argv[2]) or []; print(" ".join(v if isinstance(v,list) else [v]))' $(1) $(2) 2>/dev/null)

# ---------------------------------------------------------------- level rules
# A level may add synthesis settings in $(FLOW_ROOT)/LEVEL/level.mk:
# LEVEL_BLACKBOXES, LEVEL_MACRO_LIBS and LEVEL_MACRO_LEFS.
define level_rules
$(1)_DESIGN := $(DESIGN_ROOT)/$(1).json
$(1)_FLOW   := $(FLOW_ROOT)/$(1)
$(1)_SDC    := $(CONSTRAINT_ROOT)/$(1)
$(1)_SYNTH  := $(BUILD)/synth/$(1)
$(1)_BUILD  := $(BUILD)/$(1)
-include $(FLOW_ROOT)/$(1)/level.mk

$(1)_TOP      = $$(call design_field,$(DESIGN_ROOT)/$(1).json,top)
$(1)_RTL      = $$(call design_field,$(DESIGN_ROOT)/$(1).json,files)
$(1)_INCLUDES = $$(call design_field,$(DESIGN_ROOT)/$(1).json,inc)
$(1)_PNR_ENV  = LEVEL=$(1) FLOW_DIR=$(FLOW_ROOT)/$(1) CONSTRAINTS_DIR=$(CONSTRAINT_ROOT)/$(1) \
                BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/synth/$(1)/synth.v

.PHONY: synth-$(1) floorplan-$(1) place-$(1) image-$(1)
synth-$(1):     $(BUILD)/synth/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1):     $(BUILD)/$(1)/placed.ok
image-$(1):     $(IMAGE_DIR)/$(1)_placed.png

$(BUILD)/synth/$(1)/inputs.sum: FORCE
	$$(call content_sum,$$@,$$($(1)_DESIGN) $$($(1)_RTL) $(CONSTRAINT_ROOT)/$(1)/func.sdc tools/synth.tcl tools/tools.mk $$(wildcard $(FLOW_ROOT)/$(1)/level.mk),$(THREADS) $$(SYNTH_DONT_USE) $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $$($(1)_BLACKBOXES) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS))

$(BUILD)/synth/$(1)/synth.v: $(BUILD)/synth/$(1)/inputs.sum
	rm -rf $(BUILD)/synth/$(1)/stages
	TOP=$$($(1)_TOP) SYNTH_DIR=$(BUILD)/synth/$(1) RTL_FILES="$$($(1)_RTL)" \
	RTL_INCLUDES="$$($(1)_INCLUDES)" SDC_FILE=$(CONSTRAINT_ROOT)/$(1)/func.sdc \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	BLACKBOXES="$$($(1)_BLACKBOXES)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$(call synthesize,$(BUILD)/synth/$(1))
	grep -H '^cells\|^registers\|^area' $(BUILD)/synth/$(1)/results.rpt

$(IMAGE_DIR)/$(1)_placed.png: $(BUILD)/$(1)/placed.ok
	mkdir -p $(IMAGE_DIR)
	DEF_FILE=$(BUILD)/$(1)/4_scan_stitch.def IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit $(FLOW_ROOT)/stages/image.tcl \
	  > $(BUILD)/$(1)/logs/image.log 2>&1

# The routed picture uses the level's own image script where it has one.
$(IMAGE_DIR)/$(1)_routed.png: $(BUILD)/$(1)/routed.ok
	mkdir -p $(IMAGE_DIR)
	DEF_FILE=$(BUILD)/$(1)/final.def IMAGE_FILE=$(abspath $(BUILD))/$(1)/routed_raw.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit \
	  $(firstword $(wildcard $(FLOW_ROOT)/$(1)/image.tcl) $(FLOW_ROOT)/stages/image.tcl) \
	  > $(BUILD)/$(1)/logs/routed_image.log 2>&1
	convert $(BUILD)/$(1)/routed_raw.png -colors 64 \
	  -set comment "generated by the make target $$@ from the routed DEF of $(1)" png8:$$@
endef

# $(call stage_rules,LEVEL,NAME,SCRIPT,UPSTREAM,SUFFIX,LEVEL_FILES,OTHER_FILES):
# one layout stage, a session of its own that reads the upstream database and
# saves its own. LEVEL_FILES are the level's scripts that the stage sources,
# and LEVEL_STAGE_INPUTS the views of other levels that every stage reads.
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(4) FORCE
	$$(call content_sum,$$@,$(4) $(FLOW_ROOT)/lib/flow.tcl $(FLOW_ROOT)/stages/$(3).tcl \
	  $(addprefix $(FLOW_ROOT)/$(1)/,$(6)) $$(wildcard $(CONSTRAINT_ROOT)/$(1)/*.sdc) tools/tools.mk $(7) \
	  $$($(1)_STAGE_INPUTS),$(THREADS))

$(BUILD)/$(1)/$(2).$(5): $(BUILD)/$(1)/$(2).sum
	mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $$(call place_and_route,$(FLOW_ROOT)/stages/$(3).tcl,$(BUILD)/$(1)/logs/$(2).log)
endef

define layout_rules
$(call stage_rules,$(1),1_floorplan,floorplan,$(BUILD)/synth/$(1)/synth.v,odb,setup.tcl floorplan.tcl pdn.tcl pins.tcl)
$(call stage_rules,$(1),2_scan_swap,scan_swap,$(BUILD)/$(1)/1_floorplan.odb,odb,setup.tcl)
$(call stage_rules,$(1),3_global_place,global_place,$(BUILD)/$(1)/2_scan_swap.odb,odb,setup.tcl)
$(call stage_rules,$(1),4_scan_stitch,scan_stitch,$(BUILD)/$(1)/3_global_place.odb,odb,setup.tcl)
$(call stage_rules,$(1),placed,check_placed,$(BUILD)/$(1)/4_scan_stitch.odb,ok,setup.tcl)
$(call stage_rules,$(1),5_clock_tree,clock_tree,$(BUILD)/$(1)/placed.ok $(BUILD)/$(1)/4_scan_stitch.odb,odb,setup.tcl clock.tcl,$(PNR_OPTIONS))
$(call stage_rules,$(1),6_global_route,global_route,$(BUILD)/$(1)/5_clock_tree.odb,odb,setup.tcl,$(PNR_OPTIONS))
$(call stage_rules,$(1),7_detail_route,detail_route,$(BUILD)/$(1)/6_global_route.odb,odb,setup.tcl,$(PNR_OPTIONS))
$(call stage_rules,$(1),final,finish,$(BUILD)/$(1)/7_detail_route.odb,odb,setup.tcl eco.tcl,$(PNR_OPTIONS))
$(call stage_rules,$(1),routed,check_routed,$(BUILD)/$(1)/final.odb,ok,setup.tcl,$(PNR_OPTIONS))

.PHONY: clock-$(1) global-route-$(1) route-$(1) finish-$(1) routed-$(1) gds-$(1)
clock-$(1):        $(BUILD)/$(1)/5_clock_tree.odb
global-route-$(1): $(BUILD)/$(1)/6_global_route.odb
route-$(1):        $(BUILD)/$(1)/7_detail_route.odb
finish-$(1):       $(BUILD)/$(1)/final.odb
routed-$(1):       $(BUILD)/$(1)/routed.ok
gds-$(1):          $(BUILD)/$(1)/final.gds

# The GDS is streamed from the DEF, which holds all that the database does
# but the timing data, so only the DEF's content decides a new stream.
$(BUILD)/$(1)/gds.sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call content_sum,$$@,$(BUILD)/$(1)/final.def $(FLOW_ROOT)/stages/gds.py,$(CELL_GDS) $(LAYER_TECH) $(PIN_LAYERS))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	klayout -zz -r $(FLOW_ROOT)/stages/gds.py -rd def_path=$(BUILD)/$(1)/final.def \
	  -rd lef_paths="$(TECH_LEF) $(CELL_LEF)" -rd lyt_path=$(LAYER_TECH) -rd gds_paths=$(CELL_GDS) \
	  -rd out_path=$$@.partial -rd pin_layers="$(PIN_LAYERS)" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	mv -f $$@.partial $$@
	tail -1 $(BUILD)/$(1)/logs/gds.log

endef

# ---------------------------------------------------------------- hand-off views
# $(call corner_name,ROLE): the corner of a role, as its Liberty file ends
corner_name = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(LIB_$(call upper,$(1)))))
upper = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))

# Each corner's parasitics come from the kit's rules for its RC corner, as
# at sign-off.
KIT_RCX            := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_RULES_slow    := $(KIT_RCX).max.calibre
VIEW_RULES_typical := $(KIT_RCX).nom.calibre
VIEW_RULES_fast    := $(KIT_RCX).min.calibre

# The lines of func.sdc that a level's timing views leave out, each of
# which must be found there. The top has no clock source latency.
ipm_tile_VIEW_LEAVE_OUT := driver latency scan
ipm_top_VIEW_LEAVE_OUT  := driver scan

# The top's timing views take the tile's view of the same corner.
ipm_top_VIEW_MACRO := ipm_tile

# The top's GDS holds the tile's and the SRAMs' layouts as well.
ipm_tile_VIEW_GDS := $(BUILD)/ipm_tile/final.gds
ipm_top_VIEW_GDS  := $(BUILD)/ipm_top/merged.gds

VIEW_MODES := func shift
VIEW_ROLES := slow typical fast

# $(call view_files,LEVEL): every view of a level
view_files = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v .pg.v $(VIEW_MODES:%=_%.sdc) \
  $(foreach role,$(VIEW_ROLES),_$(call corner_name,$(role)).lib _$(call corner_name,$(role)).spef))

# $(call macro_timing_view,LEVEL,ROLE): the Liberty view of the level's macro at
# that corner, if it has one
macro_timing_view = $(foreach macro,$($(1)_VIEW_MACRO),$(BUILD)/$(macro)/views/$(macro)_$(call corner_name,$(2)).lib)

# $(call view_rules,LEVEL,ROLE): the level's Liberty view and parasitics at
# one corner, in a session that loads that corner alone
define view_rules
$(BUILD)/$(1)/views/$(1)_$(call corner_name,$(2)).sum: $(BUILD)/$(1)/final.odb $(call macro_timing_view,$(1),$(2)) FORCE
	$$(call content_sum,$$@,$(BUILD)/$(1)/final.odb $(call macro_timing_view,$(1),$(2)) $(FLOW_ROOT)/lib/flow.tcl \
	  $(FLOW_ROOT)/stages/timing_view.tcl $(FLOW_ROOT)/$(1)/setup.tcl $(CONSTRAINT_ROOT)/$(1)/func.sdc $(VIEW_RULES_$(2)) \
	  tools/tools.mk $(PNR_OPTIONS),$(THREADS) $(2) $($(1)_VIEW_LEAVE_OUT))

$(BUILD)/$(1)/views/$(1)_$(call corner_name,$(2)).lib $(BUILD)/$(1)/views/$(1)_$(call corner_name,$(2)).spef &: \
  $(BUILD)/$(1)/views/$(1)_$(call corner_name,$(2)).sum
	mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) VIEW_ROLE=$(2) VIEW_RULES=$(VIEW_RULES_$(2)) VIEW_LEAVE_OUT="$($(1)_VIEW_LEAVE_OUT)" \
	  $$(call place_and_route,$(FLOW_ROOT)/stages/timing_view.tcl,$(BUILD)/$(1)/logs/view_$(2).log)
endef

# $(call handoff_rules,LEVEL): the abstract, both netlists, the GDS and the
# constraints of a level. The abstract and the netlists share one session.
define handoff_rules
.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))

$(BUILD)/$(1)/views/$(1).sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call content_sum,$$@,$(BUILD)/$(1)/final.odb $(FLOW_ROOT)/lib/flow.tcl $(FLOW_ROOT)/stages/abstract.tcl \
	  $(FLOW_ROOT)/$(1)/setup.tcl tools/tools.mk $(PNR_OPTIONS),$(THREADS))

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).pg.v &: $(BUILD)/$(1)/views/$(1).sum
	mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_PNR_ENV) $$(call place_and_route,$(FLOW_ROOT)/stages/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log)

$(BUILD)/$(1)/views/$(1).gds: $($(1)_VIEW_GDS)
	mkdir -p $(BUILD)/$(1)/views
	cp -f $$< $$@.partial
	mv -f $$@.partial $$@

$(foreach mode,$(VIEW_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc): $(BUILD)/$(1)/views/$(1)_%.sdc: $(CONSTRAINT_ROOT)/$(1)/%.sdc
	mkdir -p $(BUILD)/$(1)/views
	cp -f $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach role,$(VIEW_ROLES),$(eval $(call view_rules,$(level),$(role)))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: views
views: $(addprefix views-,$(LEVELS))

# ---------------------------------------------------------------- tile checks
TILE_PLACED_DEF := $(ipm_tile_BUILD)/4_scan_stitch.def

.PHONY: ci ci-tile equiv-tile early-tile signoff-tile
ci: ci-function ci-tile equiv-tile early-tile ci-top ci-checks

ci-tile: place-ipm_tile

equiv-tile: $(ipm_tile_BUILD)/equiv.ok

$(ipm_tile_BUILD)/equiv.sum: $(ipm_tile_BUILD)/placed.ok FORCE
	$(call content_sum,$@,$(ipm_tile_BUILD)/4_scan_stitch.v $(ipm_tile_RTL) tools/equiv.sh tools/tools.mk,$(THREADS))

$(ipm_tile_BUILD)/equiv.ok: $(ipm_tile_BUILD)/equiv.sum
	$(call prove_equal,$(ipm_tile_BUILD)/equiv,$(ipm_tile_TOP),$(ipm_tile_BUILD)/4_scan_stitch.v,$(ipm_tile_RTL),$(ipm_tile_BUILD)/logs/equiv.log)
	touch $@

# The top is proved on its routed netlist, with the tile and the SRAMs as
# boxes compared at their pins and both clocks listed.
TOP_EQUIV_BOXES = $(SRAM_MODEL) --blackbox ipm_tile --blackbox sky130_sram_2kbyte_1rw1r_32x512_8

.PHONY: equiv-top
equiv-top: $(BUILD)/ipm_top/routed.ok
	EQUIV_CLOCKS="clk pclk" EQUIV_CONSTANTS="scan_en test_mode" EQUIV_RESETS="rst_n presetn" \
	  $(call prove_equal,$(BUILD)/ipm_top/equiv,ipm_top,$(BUILD)/ipm_top/final.v,$(ipm_top_RTL) $(TOP_EQUIV_BOXES),$(BUILD)/ipm_top/logs/equiv.log)

# The pivot unit synthesized on its own and proved equal to its RTL from
# reset. It stood in for the top's rtl check while the pivot's valid
# pipelines were unpacked arrays, which that check paired in reverse order.
# With packed vectors the rtl check passes, so this proof is no longer part
# of ci or make signoff, and is kept for work on the pivot alone.
PIVOT_RTL   := rtl/ipm_pkg.sv rtl/ipm_fp_round.sv rtl/ipm_recip.sv rtl/ipm_sqrt.sv rtl/ipm_pivot.sv
PIVOT_SYNTH := $(BUILD)/synth/ipm_pivot
pivot_proof = EQUIV_SCAN=0 EQUIV_CONSTANTS="" EQUIV_RESETS=rst_n \
  $(call prove_equal,$(1),ipm_pivot,$(2),$(PIVOT_RTL),$(3))

.PHONY: equiv-pivot test-equiv-pivot
$(PIVOT_SYNTH)/synth.v: $(PIVOT_RTL) tests/checks/pivot.sdc tools/synth.tcl
	rm -rf $(PIVOT_SYNTH)/stages
	mkdir -p $(PIVOT_SYNTH)
	TOP=ipm_pivot SYNTH_DIR=$(PIVOT_SYNTH) RTL_FILES="$(PIVOT_RTL)" RTL_INCLUDES="" \
	SDC_FILE=tests/checks/pivot.sdc SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	BLACKBOXES="" MACRO_LIBS="" MACRO_LEFS="" \
	  $(call synthesize,$(PIVOT_SYNTH))

equiv-pivot: $(PIVOT_SYNTH)/synth.v
	$(call pivot_proof,$(BUILD)/checks/pivot_equiv,$(PIVOT_SYNTH)/synth.v,$(BUILD)/checks/pivot_equiv.log)

# The proof must fail on a netlist whose reciprocal valid pipeline is cut.
test-equiv-pivot: $(PIVOT_SYNTH)/synth.v
	python3 tests/checks/break_netlist.py --netlist $(PIVOT_SYNTH)/synth.v \
	  --output $(BUILD)/checks/pivot_bad/in/net.v --instance 'u_recip.valid[5]$$_DFF_PN0_' --pin D --tie 0
	if $(call pivot_proof,$(BUILD)/checks/pivot_bad/work,$(BUILD)/checks/pivot_bad/in/net.v,$(BUILD)/checks/pivot_bad.log); then \
	  echo "the pivot proof passed a cut valid pipeline"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/checks/pivot_bad.log

early-tile: $(ipm_tile_BUILD)/placed.ok
	signoff run signoff/ipm_tile.toml -j $(THREADS) --early $(TILE_PLACED_DEF) \
	  --out $(ipm_tile_BUILD)/early

# The whole sign-off takes half an hour or more, so it is not part of ci.
signoff-tile: $(ipm_tile_BUILD)/routed.ok $(ipm_tile_BUILD)/final.gds views-ipm_tile
	signoff run signoff/ipm_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipm_tile_full

# ---------------------------------------------------------------- whole sign-off
# SIGNOFF_FLAGS=--record writes a passing run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Checks that sign-off runs side by side. They judge and build nothing, so
# the count moves no result.
SIGNOFF_THREADS ?= 8
# From a clean checkout: both levels to GDS, the whole sign-off run at each
# level, the tile's first since the top's run reads its verdict, then the
# project's own checks on the results. Every step runs, one at a time, and
# the target fails if any step did.
TOP_SIGNOFF_DIR := $(BUILD)/signoff/ipm_top_full

.PHONY: signoff signoff-top
signoff-top: $(BUILD)/ipm_top/routed.ok $(BUILD)/ipm_top/merged.gds views-ipm_tile
	signoff run signoff/ipm_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_DIR)

SIGNOFF_STEPS := signoff-tile signoff-top flat-timing-ipm_top clock-report-ipm_top \
                 hold-area-ipm_tile hold-area-ipm_top check-floorplan-tile check-floorplan-top \
                 scan-shift-ipm_tile scan-shift-ipm_top fourstate register-count check-pins-routed \
                 bench-targets host-window

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step FAILED"; status=1; }; \
	done; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo 'every step passed' || echo 'some steps failed')"; \
	exit $$status

# ---------------------------------------------------------------- ci: function

# The mutant draws repeat every bench run many times, which takes most of
# the CI's time.
.PHONY: ci-function model-test
ci-function: model-test
	signoff run signoff/ipm_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_ipm_top
	signoff run signoff/ipm_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_ipm_tile

model-test:
	python3 model/fp32.py
	python3 model/selftest.py
	python3 tests/unit/tile/gen_tile_vectors.py --check
	python3 model/formulation.py --self-test
	python3 model/correction_check.py
	python3 model/correction_check.py --self-test
	python3 model/formulation_values.py
	python3 model/formulation_values.py --self-test
	python3 model/test_iss2.py
	python3 model/test_program2.py
	python3 model/test_program2.py --self-test
	python3 model/test_program2_prologue.py
	python3 model/test_program2_prologue.py --self-test
	python3 model/test_program2_vectors.py
	python3 model/test_program2_vectors.py --self-test
	python3 model/test_program2_solve.py
	python3 model/test_program2_solve.py --self-test
	python3 model/iteration_causes.py --self-test
	python3 model/test_what_if.py
	python3 model/test_what_if.py --self-test

# ---------------------------------------------------------------- ci: top level
TOP_PLACED_DEF := $(BUILD)/ipm_top/4_scan_stitch.def

.PHONY: ci-top early-top
# The top's placement needs the routed tile's views, so CI holds the top's
# constraints to its limits on the synthesized netlist. Sign-off reads the
# run-time copies of the SRAM views that its configuration names.
ci-top: synth-ipm_top $(TOP_SRAM_LIB) $(TOP_SRAM_LEF)
	signoff run signoff/ipm_top.toml -j $(THREADS) --early $(BUILD)/synth/ipm_top/synth.v \
	  --out $(BUILD)/ipm_top/early_synth

early-top: $(BUILD)/ipm_top/placed.ok
	signoff run signoff/ipm_top.toml -j $(THREADS) --early $(TOP_PLACED_DEF) \
	  --out $(BUILD)/ipm_top/early

# ---------------------------------------------------------------- ci: own checks
TILE_CHECK_OPTIONS := --level tile --lef $(TECH_LEF) --lef $(CELL_LEF) \
                      --settings $(FLOW_ROOT)/ipm_tile/setup.tcl

.PHONY: ci-checks check-floorplan-tile
ci-checks: check-floorplan-tile scan-shift-ipm_tile test-listed-run fourstate test-fourstate \
           check-pin-table test-check-pin-table check-pins-top test-check-pins-top test-reset-phases \
           host-window

check-floorplan-tile: $(ipm_tile_BUILD)/placed.ok
	python3 scripts/check_floorplan.py $(ipm_tile_BUILD)/1_floorplan.def $(TILE_CHECK_OPTIONS)
	python3 scripts/check_floorplan.py $(TILE_PLACED_DEF) $(TILE_CHECK_OPTIONS) --require-scan

# ---------------------------------------------------------------- north-edge pins
# CI routes no tile, so there the top's floorplan is run against views of
# the placed tile, whose outline, pins and supply straps are fixed at its
# floorplan. The top's settings find the tile's views, the macro copies and
# the pin order beside the level's scripts, so the floorplan runs from
# copies of them under EARLY_TOP.
EARLY_TOP       := $(BUILD)/early_top
EARLY_TOP_FLOW  := $(EARLY_TOP)/flow/ipm_top
EARLY_TILE      := $(EARLY_TOP)/build/ipm_tile
EARLY_MACROS    := $(EARLY_TOP)/build/ipm_top/macros
EARLY_TOP_DEF   := $(EARLY_TOP)/build/ipm_top/1_floorplan.def
EARLY_TOP_FILES := setup.tcl floorplan.tcl pdn.tcl pins.tcl pin_order.txt
EARLY_TILE_ENV  := $(ipm_tile_PNR_ENV) VIEW_STAGE=4_scan_stitch VIEW_DIR=$(EARLY_TILE)/views

.PHONY: early-floorplan-ipm_top
early-floorplan-ipm_top: $(EARLY_TOP_DEF)

$(EARLY_TILE)/views.sum: $(BUILD)/ipm_tile/placed.ok FORCE
	$(call content_sum,$@,$(BUILD)/ipm_tile/4_scan_stitch.odb $(FLOW_ROOT)/lib/flow.tcl $(FLOW_ROOT)/stages/abstract.tcl \
	  $(FLOW_ROOT)/stages/timing_view.tcl $(FLOW_ROOT)/ipm_tile/setup.tcl $(CONSTRAINT_ROOT)/ipm_tile/func.sdc \
	  tools/tools.mk $(PNR_OPTIONS),$(THREADS) $(ipm_tile_VIEW_LEAVE_OUT))

$(EARLY_TILE)/views.ok: $(EARLY_TILE)/views.sum
	mkdir -p $(EARLY_TILE)/logs
	$(EARLY_TILE_ENV) $(call place_and_route,$(FLOW_ROOT)/stages/abstract.tcl,$(EARLY_TILE)/logs/abstract.log)
	$(foreach role,$(VIEW_ROLES),$(EARLY_TILE_ENV) VIEW_ROLE=$(role) VIEW_LEAVE_OUT="$(ipm_tile_VIEW_LEAVE_OUT)" \
	  $(call place_and_route,$(FLOW_ROOT)/stages/timing_view.tcl,$(EARLY_TILE)/logs/view_$(role).log);)
	touch $@

$(EARLY_TOP)/floorplan.sum: $(BUILD)/synth/ipm_top/synth.v $(EARLY_TILE)/views.ok FORCE
	$(call content_sum,$@,$(BUILD)/synth/ipm_top/synth.v $(EARLY_TILE)/views/ipm_tile.lef \
	  $(addprefix $(FLOW_ROOT)/ipm_top/,$(EARLY_TOP_FILES) macro_views.py) $(FLOW_ROOT)/lib/flow.tcl \
	  $(FLOW_ROOT)/stages/floorplan.tcl $(wildcard $(CONSTRAINT_ROOT)/ipm_top/*.sdc) tools/tools.mk,$(THREADS))

$(EARLY_TOP_DEF): $(EARLY_TOP)/floorplan.sum
	rm -rf $(EARLY_TOP_FLOW) $(EARLY_MACROS)
	mkdir -p $(EARLY_TOP_FLOW) $(EARLY_MACROS) $(EARLY_TOP)/build/ipm_top/logs
	cp $(addprefix $(FLOW_ROOT)/ipm_top/,$(EARLY_TOP_FILES)) $(EARLY_TOP_FLOW)/
	python3 $(FLOW_ROOT)/ipm_top/macro_views.py lef $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(EARLY_MACROS)/$(TOP_SRAM).lef
	python3 $(FLOW_ROOT)/ipm_top/macro_views.py liberty $(SRAM_VIEWS)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib \
	  $(EARLY_MACROS)/$(TOP_SRAM)_TT_1p8V_25C.lib
	python3 $(FLOW_ROOT)/ipm_top/macro_views.py lef $(EARLY_TILE)/views/ipm_tile.lef $(EARLY_MACROS)/ipm_tile.lef
	LEVEL=ipm_top FLOW_DIR=$(EARLY_TOP_FLOW) CONSTRAINTS_DIR=$(CONSTRAINT_ROOT)/ipm_top \
	  BUILD_DIR=$(EARLY_TOP)/build/ipm_top NETLIST=$(BUILD)/synth/ipm_top/synth.v \
	  $(call place_and_route,$(FLOW_ROOT)/stages/floorplan.tcl,$(EARLY_TOP)/build/ipm_top/logs/1_floorplan.log)

# The table in the specification is generated from the pin order, the pin
# settings and the die width, and CI fails when the committed copy differs.
PIN_OPTIONS := --order $(FLOW_ROOT)/ipm_top/pin_order.txt --settings $(FLOW_ROOT)/ipm_top/setup.tcl \
               --pin-script $(FLOW_ROOT)/ipm_top/pins.tcl
PIN_TABLE   := doc/pin_order.rst
PIN_CHECKS  := $(BUILD)/checks/pins

.PHONY: pin-table check-pin-table test-check-pin-table check-pins-top test-check-pins-top check-pins-routed
pin-table: $(EARLY_TOP_DEF)
	python3 scripts/pin_table.py $(PIN_OPTIONS) --def $< --output $(PIN_TABLE)

check-pin-table: $(EARLY_TOP_DEF)
	mkdir -p $(PIN_CHECKS)
	python3 scripts/pin_table.py $(PIN_OPTIONS) --def $< --output $(PIN_CHECKS)/pin_order.rst
	diff -u $(PIN_TABLE) $(PIN_CHECKS)/pin_order.rst || { echo "$(PIN_TABLE) differs from its generator's output"; exit 1; }

# The table check must fail on a table written from a pin order in which
# two lines trade places.
test-check-pin-table: $(EARLY_TOP_DEF)
	mkdir -p $(PIN_CHECKS)/bad_table
	awk '$$0 == "sol_valid" { held = $$0; next } { print } held != "" && $$0 == "sol_ready" { print held; held = "" }' \
	  $(FLOW_ROOT)/ipm_top/pin_order.txt > $(PIN_CHECKS)/bad_table/pin_order.txt
	! cmp -s $(FLOW_ROOT)/ipm_top/pin_order.txt $(PIN_CHECKS)/bad_table/pin_order.txt
	python3 scripts/pin_table.py $(subst $(FLOW_ROOT)/ipm_top/pin_order.txt,$(PIN_CHECKS)/bad_table/pin_order.txt,$(PIN_OPTIONS)) \
	  --def $< --output $(PIN_CHECKS)/bad_table/pin_order.rst
	if $(MAKE) --no-print-directory check-pin-table PIN_TABLE=$(PIN_CHECKS)/bad_table/pin_order.rst \
	  PIN_CHECKS=$(PIN_CHECKS)/bad_table/check > $(PIN_CHECKS)/bad_table/check.log 2>&1; then \
	  echo "the table check passed a table with two pins swapped"; exit 1; fi
	grep -q 'differs from its generator' $(PIN_CHECKS)/bad_table/check.log
	grep '^[-+] *6[67] ' $(PIN_CHECKS)/bad_table/check.log

check-pins-top: $(EARLY_TOP_DEF)
	python3 scripts/check_pins.py $< $(PIN_OPTIONS)

# The pin check must fail on a copy of the DEF in which two pins trade places.
test-check-pins-top: $(EARLY_TOP_DEF)
	mkdir -p $(PIN_CHECKS)
	python3 scripts/swap_pins.py $< --pins sol_valid sol_ready --output $(PIN_CHECKS)/swapped.def
	if python3 scripts/check_pins.py $(PIN_CHECKS)/swapped.def $(PIN_OPTIONS) > $(PIN_CHECKS)/swapped.log; then \
	  cat $(PIN_CHECKS)/swapped.log; echo "the pin check passed two swapped pins"; exit 1; fi
	grep -E '^(order|position) +FAIL' $(PIN_CHECKS)/swapped.log

# The routed top of the full flow
check-pins-routed: $(BUILD)/ipm_top/routed.ok
	python3 scripts/check_pins.py $(BUILD)/ipm_top/final.def $(PIN_OPTIONS)

include scripts/checks.mk
include tests/checks/listed_run.mk

# ---------------------------------------------------------------- bench outside sign-off
# The targets run holds each full-size load to the load image and the
# longest full-size iteration to 7,000 cycles. It fails today on the
# iteration alone, which stands in signoff/pending, and any other failure
# fails the target. It runs as a step of make signoff rather than among
# the sign-off's bench runs, because sign-off's mutant, coverage and gate
# checks need every run of the bench to pass first.
BENCH_DIR  := $(BUILD)/bench_own
KIT_VERILOG := $(KIT_CELLS)/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ipm_top_BENCH = $(call design_field,$(DESIGN_ROOT)/ipm_top.json,files) tb/ipm_tb.sv

$(BENCH_DIR)/bench: $(ipm_top_BENCH) $(DESIGN_ROOT)/ipm_top.json
	mkdir -p $(BENCH_DIR)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(BENCH_DIR)/sram_model.v
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module ipm_tb --Mdir $(BENCH_DIR)/obj -o ../bench \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(BENCH_DIR)/sram_model.v \
	  $(ipm_top_BENCH) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-targets
bench-targets: $(BENCH_DIR)/bench
	scripts/listed_run.sh bench-targets \
	  bash -c '$(BENCH_DIR)/bench +test=targets +seed=7 +period_ns=12.0 > $(BENCH_DIR)/targets.log 2>&1; \
	           status=$$?; tail -4 $(BENCH_DIR)/targets.log; \
	           [ $$status -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/targets.log)" = "BENCH PASS" ]'
	[ "$$(grep -c '^case full_[abc]: 2177 load words, .*, 0 faults$$' $(BENCH_DIR)/targets.log)" -eq 3 ]
	! grep 'BENCH FAIL targets at' $(BENCH_DIR)/targets.log | grep -v 'longest full-size iteration takes'

include tests/checks/load_words.mk
include tests/checks/reset_phases.mk
include tests/checks/host_window.mk
include tests/proofs/proofs.mk
