# ============================================================================
# host_window.mk
# presetn inside the window of a command's clk edge
# ============================================================================

HOST_WINDOW_DIR   := $(BUILD)/checks/host_window
HOST_WINDOW_BENCH := tb/ipm_host_window_tb.sv tests/unit/host/host_solver_model.sv
HOST_WINDOW_PASS  := ^HOST WINDOW PASS$$

# The host's RTL is taken from the design's file list, with the cell models
# that its clock gates need. A run passes only on a zero exit status with
# the bench's closing line.
.PHONY: host-window
host-window:
	mkdir -p $(HOST_WINDOW_DIR)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= -v $(KIT_VERILOG)/primitives.v \
	  -v $(KIT_VERILOG)/sky130_fd_sc_hd.v -v $(SRAM_MODEL) \
	  $(call design_field,$(DESIGN_ROOT)/ipm_top.json,files) $(HOST_WINDOW_BENCH) > $(HOST_WINDOW_DIR)/files.f
	$(call simulate,$(HOST_WINDOW_DIR)/files.f,ipm_host_window_tb,1,$(HOST_WINDOW_DIR)/run.log) \
	  || { tail -20 $(HOST_WINDOW_DIR)/run.log; exit 1; }
	grep -v '^HOST WINDOW' $(HOST_WINDOW_DIR)/run.log | grep '^point\|^host window' | tail -14
	grep -E '$(HOST_WINDOW_PASS)' $(HOST_WINDOW_DIR)/run.log
