# ============================================================================
# load_words.mk
# Bad loads that the targets run's load-word check must reject
# ============================================================================

# Each copy of the cases changes one word of full_b, and the targets run
# must fail on it for the reason named.
LOAD_FAULTS := $(BUILD)/checks/faults/load_words

# $(call bad_load,NAME,EDIT,MESSAGE)
define bad_load
	python3 tests/checks/edit_load.py --cases tests/cases --output $(LOAD_FAULTS)/$(1)/cases $(2)
	if $(BENCH_DIR)/bench +test=targets +seed=7 +cases=$(LOAD_FAULTS)/$(1)/cases +period_ns=12.0 \
	  > $(LOAD_FAULTS)/$(1)/run.log 2>&1; then echo "the load-word check passed $(1)"; exit 1; fi
	grep '$(3)' $(LOAD_FAULTS)/$(1)/run.log
endef

.PHONY: test-load-words
test-load-words: $(BENCH_DIR)/bench
	$(call bad_load,repeated_word,--word dyn0:1 --value-of dyn0:0,case full_b: free word dyn0 1 repeats)
	$(call bad_load,fixed_word,--word ctg1:12 --value 3f800001,case full_b: fixed word ctg1 12 is 0x3f800001)
	$(call bad_load,repeated_address,--word itr0:0 --address 1,case full_b: load beat [0-9]* writes itr0 word 1 again)
