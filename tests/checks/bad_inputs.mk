# ============================================================================
# bad_inputs.mk
# Bad inputs that the project's own checks must reject
# ============================================================================

# Each case must make its check fail, and for the reason named.
SCAN_FAULTS := $(CHECKS_FAULTS)/scan_shift

.PHONY: test-checks test-scan-shift test-register-count test-register-count-netlist test-hold-area
test-checks: test-scan-shift test-register-count test-register-count-netlist test-hold-area test-load-words \
             test-reset-phases

test-scan-shift: $(ipm_tile_SCAN_LAYOUTS)
	python3 tests/checks/break_netlist.py --netlist $(ipm_tile_SCAN_NETLISTS) --output $(SCAN_FAULTS)/cut_link/ipm_tile.v \
	  --instance 'g_lane[0].u_lane.u_rf.g_word[10].value[0]$$_DFF_P_' --pin SCD --tie 0
	if $(call scan_shift,ipm_tile,$(SCAN_FAULTS)/cut_link,$(SCAN_FAULTS)/cut_link/ipm_tile.v); then \
	  echo "scan shift passed a chain with a cut link"; exit 1; fi
	grep "tied to 1'b0" $(SCAN_FAULTS)/cut_link/chains.rpt
	python3 tests/checks/break_netlist.py --netlist $(ipm_tile_SCAN_NETLISTS) --output $(SCAN_FAULTS)/no_enable/ipm_tile.v \
	  --instance 'g_lane[1].u_lane.u_rf.g_word[20].value[5]$$_DFF_P_' --pin SCE --tie 0
	if $(call scan_shift,ipm_tile,$(SCAN_FAULTS)/no_enable,$(SCAN_FAULTS)/no_enable/ipm_tile.v); then \
	  echo "scan shift passed a flop that never shifts"; exit 1; fi
	grep '^chain .* [1-9][0-9]* mismatches' $(SCAN_FAULTS)/no_enable/simulation.log
	python3 tests/checks/break_netlist.py --netlist $(ipm_tile_SCAN_NETLISTS) --output $(SCAN_FAULTS)/no_reset/ipm_tile.v \
	  --instance 'rst_q$$_DFF_P_' --pin D --tie 1
	if $(call scan_shift,ipm_tile,$(SCAN_FAULTS)/no_reset,$(SCAN_FAULTS)/no_reset/ipm_tile.v); then \
	  echo "scan shift passed a tile whose reset never arrives"; exit 1; fi
	grep '^in reset: ps_valid' $(SCAN_FAULTS)/no_reset/simulation.log

test-register-count:
	python3 tests/checks/extra_register.py --design $(DESIGN_ROOT)/ipm_top.json --tile 2 \
	  --output $(CHECKS_FAULTS)/extra_register
	if $(call register_count,--rtl $(CHECKS_FAULTS)/extra_register/ipm_top.json,$(CHECKS_FAULTS)/extra_register); then \
	  echo "register count passed an extra register on tile 2"; exit 1; fi
	grep '^FAIL partial sum path of tile 2 lane 0 holds 2 registers' $(CHECKS_FAULTS)/extra_register/register_count.rpt
	grep '^FAIL the tiles. partial sum paths of lane 0 differ' $(CHECKS_FAULTS)/extra_register/register_count.rpt

test-register-count-netlist: $(REGISTER_TOP_NETLIST) $(REGISTER_TILE_NETLIST)
	python3 tests/checks/extra_register.py --netlist $(REGISTER_TOP_NETLIST) --tile 2 \
	  --output $(CHECKS_FAULTS)/extra_register_netlist
	if $(call register_count,$(addprefix --netlist ,$(CHECKS_FAULTS)/extra_register_netlist/$(notdir $(REGISTER_TOP_NETLIST)) \
	  $(REGISTER_TILE_NETLIST)),$(CHECKS_FAULTS)/extra_register_netlist); then \
	  echo "register count passed an extra register on a tile 2 netlist path"; exit 1; fi
	grep '^FAIL partial sum path of tile 2 lane 1 holds 1,2 registers' \
	  $(CHECKS_FAULTS)/extra_register_netlist/register_count.rpt

test-hold-area: $(BUILD)/ipm_tile/final.odb
	python3 tests/checks/thin_def.py --def $(BUILD)/ipm_tile/final.def --keep 500 --output $(CHECKS_FAULTS)/hold_heavy/ipm_tile.def
	if $(call hold_area,$(CHECKS_FAULTS)/hold_heavy/ipm_tile.def,$(CHECKS_FAULTS)/hold_heavy/hold_area.rpt); then \
	  echo "hold-cell area passed a layout over the limit"; exit 1; fi
	grep '^FAIL' $(CHECKS_FAULTS)/hold_heavy/hold_area.rpt
	python3 tests/checks/thin_def.py --def $(BUILD)/ipm_tile/final.def --keep 4000 --output $(CHECKS_FAULTS)/hold_light/ipm_tile.def
	$(call hold_area,$(CHECKS_FAULTS)/hold_light/ipm_tile.def,$(CHECKS_FAULTS)/hold_light/hold_area.rpt)
	python3 tests/checks/thin_def.py --def $(BUILD)/ipm_tile/final.def --keep 1000 --truncate --output $(CHECKS_FAULTS)/hold_cut/ipm_tile.def
	if $(call hold_area,$(CHECKS_FAULTS)/hold_cut/ipm_tile.def,$(CHECKS_FAULTS)/hold_cut/hold_area.rpt) \
	  2> $(CHECKS_FAULTS)/hold_cut/error.log; then echo "hold-cell area passed a cut DEF"; exit 1; fi
	grep 'has no COMPONENTS section' $(CHECKS_FAULTS)/hold_cut/error.log
	if $(call hold_area,$(BUILD)/ipm_tile/4_scan_stitch.def,$(CHECKS_FAULTS)/hold_placed.rpt) \
	  2> $(CHECKS_FAULTS)/hold_placed.log; then echo "hold-cell area passed a layout without routing"; exit 1; fi
	grep 'holds no routed net' $(CHECKS_FAULTS)/hold_placed.log
