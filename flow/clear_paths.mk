# Reset clear paths into the other domain and the SRAM inputs

CLEAR_DIR ?= $(BUILD)/clear_paths
CLEAR_JOBS ?= 3
CLEAR_THREADS ?= 2
CLEAR_TIMEOUT ?= 3600
CLEAR_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CLEAR_SESSIONS := slow_func slow_shift typical_func typical_shift fast_func fast_shift
CLEAR_INPUTS := $(addprefix $(FINAL_DIR)/spurrite_cfa,.def .spef _max.spef _min.spef)
CLEAR_SCRIPTS := flow/clear_paths.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
CLEAR_PENDING ?= signoff/pending

.PHONY: clear-paths clear-sessions test-clear-paths

# Run one corner and mode per session
$(CLEAR_DIR)/%.tsv: $(CLEAR_INPUTS) $(CLEAR_SCRIPTS)
	@mkdir -p $(CLEAR_DIR)
	@echo "clear paths: $* started"
	@session=$*; FLOW_CORNER=$${session%_*} FLOW_MODE=$${session#*_} FLOW_FINAL_DIR=$(FINAL_DIR) FLOW_OUT=$(CLEAR_DIR) \
	  FLOW_THREADS=$(CLEAR_THREADS) timeout $(CLEAR_TIMEOUT) $(OPENROAD) flow/clear_paths.tcl > $(CLEAR_DIR)/$*.log 2>&1 \
	  || { rm -f $@; grep -E "FAIL|Error" $(CLEAR_DIR)/$*.log || tail -20 $(CLEAR_DIR)/$*.log; exit 1; }
	@grep -q "^clear paths: $* done" $(CLEAR_DIR)/$*.log || { rm -f $@; echo "clear paths: $* FAIL did not finish"; exit 1; }
	@grep "^clear paths: " $(CLEAR_DIR)/$*.log | grep -v "read \|done"

clear-sessions: $(CLEAR_SESSIONS:%=$(CLEAR_DIR)/%.tsv)

# Gather the sessions; an unmet row fails unless a "clear-paths CHECK:CORNER:MODE:KIND:SLACK,... reason" row of
# the pending list names it with a slack no better than its own
clear-paths: $(CLEAR_INPUTS)
	@mkdir -p $(CLEAR_DIR)
	@$(MAKE) --no-print-directory -f $(CLEAR_MAKEFILE) -j $(CLEAR_JOBS) BUILD=$(BUILD) FINAL_DIR=$(FINAL_DIR) \
	  CLEAR_DIR=$(CLEAR_DIR) OPENROAD='$(OPENROAD)' clear-sessions
	@cat $(CLEAR_SESSIONS:%=$(CLEAR_DIR)/%.tsv) > $(CLEAR_DIR)/table.tsv
	@flow/clear_unlisted.sh $(CLEAR_PENDING) $(CLEAR_DIR)/table.tsv \
	  && echo "clear paths: PASS every row met or listed in $(CLEAR_PENDING), table $(CLEAR_DIR)/table.tsv" \
	  || { echo "clear paths: FAIL rows above miss and are not listed at their slack"; exit 1; }

# The check must find failing clear paths when the core clock is cut to 1 ns
CLEAR_TEST_DIR := $(CLEAR_DIR)/test
test-clear-paths: $(CLEAR_INPUTS) $(CLEAR_SCRIPTS) tests/cases/clear_paths_short_period.sdc
	@mkdir -p $(CLEAR_TEST_DIR)
	@echo "test-clear-paths: slow session with a 1 ns core clock started"
	@FLOW_CORNER=slow FLOW_MODE=func FLOW_SDC=tests/cases/clear_paths_short_period.sdc FLOW_FINAL_DIR=$(FINAL_DIR) \
	  FLOW_OUT=$(CLEAR_TEST_DIR) FLOW_THREADS=$(CLEAR_THREADS) timeout $(CLEAR_TIMEOUT) $(OPENROAD) flow/clear_paths.tcl \
	  > $(CLEAR_TEST_DIR)/short_period.log 2>&1 || true
	@if grep -q "^clear paths: slow_func done" $(CLEAR_TEST_DIR)/short_period.log && \
	  awk -F'\t' '$$1 == "setup" && $$4 == "sram" && $$8 == "FAIL" { found = 1 } END { exit !found }' $(CLEAR_TEST_DIR)/slow_func.tsv && \
	  ! flow/clear_unlisted.sh $(CLEAR_PENDING) $(CLEAR_TEST_DIR)/slow_func.tsv > /dev/null; then \
	  grep "sram" $(CLEAR_TEST_DIR)/short_period.log; echo "test-clear-paths: PASS the check failed the clear paths at a 1 ns period"; \
	else tail -5 $(CLEAR_TEST_DIR)/short_period.log; echo "test-clear-paths: FAIL the check passed a 1 ns period"; exit 1; fi
