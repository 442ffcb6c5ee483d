# Clock gating and cross-branch timing report

GATING_DIR ?= $(BUILD)/gating
GATING_JOBS ?= 3
GATING_THREADS ?= 2
GATING_TIMEOUT ?= 3600
GATING_MAKEFILE := $(lastword $(MAKEFILE_LIST))
GATING_SESSIONS := slow_func slow_shift typical_func typical_shift fast_func fast_shift
GATING_INPUTS := $(addprefix $(FINAL_DIR)/spurrite_cfa,.def .spef _max.spef _min.spef)
GATING_SCRIPTS := flow/gating_report.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
GATING_COLUMNS := '%-12s %-8s %-6s %-38s %-18s %8s %8s %6s %-11s %s\n'

.PHONY: gating-report gating-sessions test-gating-report test-gating-pending
# An unmet row is listed, not failed, when the pending list names its check, corner, mode and figure
# (flow/gating_unlisted.sh)
GATING_PENDING ?= signoff/pending

# Run one corner and mode per session, the corner and mode taken from the file name
$(GATING_DIR)/%.tsv: $(GATING_INPUTS) $(GATING_SCRIPTS)
	@mkdir -p $(GATING_DIR)
	@echo "gating report: $* started"
	@session=$*; FLOW_CORNER=$${session%_*} FLOW_MODE=$${session#*_} FLOW_FINAL_DIR=$(FINAL_DIR) FLOW_OUT=$(GATING_DIR) \
	  FLOW_THREADS=$(GATING_THREADS) timeout $(GATING_TIMEOUT) $(OPENROAD) flow/gating_report.tcl > $(GATING_DIR)/$*.log 2>&1 \
	  || { rm -f $@; grep -E "FAIL|Error" $(GATING_DIR)/$*.log || tail -20 $(GATING_DIR)/$*.log; exit 1; }
	@grep -q "^gating report: $* done" $(GATING_DIR)/$*.log || { rm -f $@; echo "gating report: $* FAIL did not finish"; exit 1; }
	@echo "gating report: $* done"

gating-sessions: $(GATING_SESSIONS:%=$(GATING_DIR)/%.tsv)

# Run the sessions side by side and gather their rows into one table
# The sessions run in a make of this file alone, so the parallel runs never reach the layout's own rules.
gating-report: $(GATING_INPUTS)
	@mkdir -p $(GATING_DIR)
	@$(MAKE) --no-print-directory -f $(GATING_MAKEFILE) -j $(GATING_JOBS) BUILD=$(BUILD) FINAL_DIR=$(FINAL_DIR) \
	  GATING_DIR=$(GATING_DIR) OPENROAD='$(OPENROAD)' gating-sessions
	@awk -F'\t' -v format=$(GATING_COLUMNS) 'NF != 10 { print "gating report: FAIL unparsed row in " FILENAME ": " $$0; exit 1 } \
	  { printf format, $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 }' \
	  $(GATING_SESSIONS:%=$(GATING_DIR)/%.tsv) > $(GATING_DIR)/table.txt || { cat $(GATING_DIR)/table.txt; exit 1; }
	@{ echo "Clock gating and cross-branch timing of $(FINAL_DIR)/spurrite_cfa.def"; \
	  echo "Written by flow/gating.mk (target gating-report) from the sessions of flow/gating_report.tcl."; \
	  echo "Slack rows count one path per endpoint. The value of an insertion row is the latest clock arrival."; \
	  echo "Gate lead is the mean arrival at a gate's registers less the arrival at its CLK pin."; \
	  echo; \
	  printf $(GATING_COLUMNS) check corner mode class value TNS failing count limit status; \
	  cat $(GATING_DIR)/table.txt; \
	  for session in $(GATING_SESSIONS); do echo; cat $(GATING_DIR)/$$session.txt; done; } > $(GATING_DIR)/report.txt
	@sed -n '/^check /,/^$$/p' $(GATING_DIR)/report.txt
	@unmet=$$(cut -f10 $(GATING_SESSIONS:%=$(GATING_DIR)/%.tsv) | grep -c FAIL); \
	  if unlisted=$$(flow/gating_unlisted.sh $(GATING_PENDING) $(GATING_SESSIONS:%=$(GATING_DIR)/%.tsv)); then \
	    echo "gating report: wrote $(GATING_DIR)/report.txt, $$unmet rows unmet, each listed in $(GATING_PENDING) at its corner, mode and figure"; \
	  else printf '%s\n' "$$unlisted"; \
	    echo "gating report: FAIL rows above miss their limit and are not listed at their corner, mode and figure"; exit 1; fi

# The pending filter must fail a listed check at a worse figure, another corner or another mode, and pass a listed
# figure or a better one
test-gating-pending: flow/gating_unlisted.sh $(wildcard tests/cases/gating_pending*)
	@echo "test-gating-pending: three cases"
	@if flow/gating_unlisted.sh tests/cases/gating_pending tests/cases/gating_pending_met.tsv; then \
	  echo "test-gating-pending: PASS rows at or under the listed figures are covered"; \
	else echo "test-gating-pending: FAIL a row at the listed figure was not covered"; exit 1; fi
	@for case in worse other_corner; do \
	  if flow/gating_unlisted.sh tests/cases/gating_pending tests/cases/gating_pending_$$case.tsv; then \
	    echo "test-gating-pending: FAIL case $$case passed"; exit 1; fi; \
	  echo "test-gating-pending: PASS case $$case failed"; done

# The report must show failing gate enables on a clock period cut to 1 ns, and must stop when no enable is timed
GATING_TEST_DIR := $(GATING_DIR)/test
test-gating-report: $(GATING_INPUTS) $(GATING_SCRIPTS) $(wildcard tests/cases/gating_report_*.sdc)
	@mkdir -p $(GATING_TEST_DIR)/short_period $(GATING_TEST_DIR)/no_enable
	@echo "test-gating-report: two slow sessions started"
	@for case in short_period no_enable; do \
	  FLOW_CORNER=slow FLOW_MODE=func FLOW_SDC=tests/cases/gating_report_$$case.sdc FLOW_FINAL_DIR=$(FINAL_DIR) \
	    FLOW_OUT=$(GATING_TEST_DIR)/$$case FLOW_THREADS=$(GATING_THREADS) timeout $(GATING_TIMEOUT) $(OPENROAD) flow/gating_report.tcl \
	    > $(GATING_TEST_DIR)/$$case.log 2>&1 & \
	done; wait
	@if ! grep -q "^gating report: slow_func done" $(GATING_TEST_DIR)/short_period.log; then \
	  tail -5 $(GATING_TEST_DIR)/short_period.log; echo "test-gating-report: FAIL the short period session did not finish"; exit 1; \
	elif awk -F'\t' '$$1 == "gating setup" && $$7 > 0 && $$10 == "FAIL" { found = 1 } END { exit !found }' \
	  $(GATING_TEST_DIR)/short_period/slow_func.tsv; then \
	  grep "gating setup" $(GATING_TEST_DIR)/short_period.log; echo "test-gating-report: PASS the report shows the failing enables"; \
	else echo "test-gating-report: FAIL the report shows no failing enable at a 1 ns period"; exit 1; fi
	@if grep -q "^gating report: slow_func FAIL no setup path reaches a GATE pin" $(GATING_TEST_DIR)/no_enable.log; then \
	  grep "FAIL" $(GATING_TEST_DIR)/no_enable.log; echo "test-gating-report: PASS the session stopped with no enable timed"; \
	else tail -5 $(GATING_TEST_DIR)/no_enable.log; echo "test-gating-report: FAIL the session went on with no enable timed"; exit 1; fi
