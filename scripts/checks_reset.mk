RESET_LEVELS := voq_port crotone_voq

.PHONY: check-reset-assert check-reset-assert-case $(RESET_LEVELS:%=reset-assert-%)

# RESET ASSERTION
RESET_DIR := build/reset_assert
RESET_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv
RESET_RUN := python3 scripts/reset_assert.py --models $(RESET_MODELS)

# The case restores the raw link reset in a copy of the partition.
RESET_CASE := tests/cases/reset_assert_raw_link.patch
RESET_CASE_FILE := rtl/port/voq_port.sv
RESET_CASE_EXPECT := voq_port:u_grant_arb crotone_voq:u_cfg

check-reset-assert: check-reset-assert-case $(RESET_LEVELS:%=reset-assert-%)

$(RESET_LEVELS:%=reset-assert-%): reset-assert-%: designs/%.json
	@rm -rf $(RESET_DIR)/$* && mkdir -p $(RESET_DIR)/$*
	@$(RESET_RUN) --design designs/$*.json --out $(RESET_DIR)/$* >$(RESET_DIR)/$*/result.txt 2>&1; \
	  status=$$?; cat $(RESET_DIR)/$*/result.txt; exit $$status

# Each level must fail, with rst_link_n reaching the registers named above.
check-reset-assert-case: $(RESET_CASE) $(RESET_CASE_FILE)
	@rm -rf $(RESET_DIR)/case && mkdir -p $(RESET_DIR)/case
	cp $(RESET_CASE_FILE) $(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE))
	patch --no-backup-if-mismatch -s $(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE)) $(RESET_CASE)
	@for pair in $(RESET_CASE_EXPECT); do \
	  level=$${pair%%:*}; unit=$${pair#*:}; \
	  mkdir -p $(RESET_DIR)/case/$$level; \
	  $(RESET_RUN) --design designs/$$level.json --out $(RESET_DIR)/case/$$level \
	    --replace $(RESET_CASE_FILE)=$(RESET_DIR)/case/$(notdir $(RESET_CASE_FILE)) \
	    >$(RESET_DIR)/case/$$level/result.txt 2>&1; status=$$?; \
	  cat $(RESET_DIR)/case/$$level/result.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL reset assertion $$level:" $(RESET_DIR)/case/$$level/result.txt \
	    || ! grep -q "^VIOLATION $$level $$unit\.[^ ]* ([0-9]* bits): rst_link_n arrives" \
	      $(RESET_DIR)/case/$$level/result.txt; then \
	    echo "check-reset-assert-case: $$level did not fail on rst_link_n into $$unit"; exit 1; \
	  fi; \
	done; echo "check-reset-assert-case: both levels fail on the raw link reset, as they must"
