# ============================================================================
# reset_phases.mk
# Wrong phases that the case generator's reset-point check must reject
# ============================================================================

# The shipped points must pass, and each point given the other phase must
# stop the check with the message that names the phase found.
RESET_PHASE_FAULTS := $(BUILD)/checks/faults/reset_phases

# $(call bad_reset_phase,CASE,CYCLE,PHASE,FOUND)
define bad_reset_phase
	if python3 model/gen_cases.py --check-reset-points --reset-point $(1) $(2) '$(3)' \
	  > $(RESET_PHASE_FAULTS)/$(1).log 2>&1; then echo "the reset-point check passed $(1) in the $(3)"; exit 1; fi
	grep '^gen_cases.py: $(1) reset at clk cycle $(2): model cycle [0-9]* is at address [0-9]* in the $(4), not in the $(3)$$' \
	  $(RESET_PHASE_FAULTS)/$(1).log
endef

.PHONY: test-reset-phases
test-reset-phases:
	mkdir -p $(RESET_PHASE_FAULTS)
	python3 model/gen_cases.py --check-reset-points
	$(call bad_reset_phase,short_solve,900,prologue,factor sweep)
	$(call bad_reset_phase,reduction_overflow,100,factor sweep,prologue)
