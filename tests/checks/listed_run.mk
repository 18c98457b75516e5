# ============================================================================
# listed_run.mk
# Bad inputs of the pending-list runner
# ============================================================================

LISTED_TEST_DIR := $(BUILD)/checks/listed_run

.PHONY: test-listed-run
test-listed-run:
	mkdir -p $(LISTED_TEST_DIR)
	printf 'known-miss  a listed failure\n' > $(LISTED_TEST_DIR)/pending
	PENDING_FILE=$(LISTED_TEST_DIR)/pending scripts/listed_run.sh known-miss false
	PENDING_FILE=$(LISTED_TEST_DIR)/pending scripts/listed_run.sh other-check true
	! PENDING_FILE=$(LISTED_TEST_DIR)/pending scripts/listed_run.sh other-check false
	! PENDING_FILE=$(LISTED_TEST_DIR)/pending scripts/listed_run.sh known-miss true
	! PENDING_FILE=$(LISTED_TEST_DIR)/missing scripts/listed_run.sh known-miss false
