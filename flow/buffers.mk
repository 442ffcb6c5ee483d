# Repair buffers by stage and reason

BUFFERS_DIR ?= $(BUILD)/buffers
BUFFERS_THREADS ?= 3
BUFFERS_STAGES = place=$(BUILD)/place/place.def cts=$(BUILD)/cts/cts.def route=$(BUILD)/route/route.def \
  eco=$(BUILD)/eco/route.def fix=$(BUILD)/fix/route.def final=$(FINAL_DIR)/spurrite_cfa.def
BUFFERS_CASE := tests/cases/repair_buffers_bad_log

.PHONY: repair-buffers test-repair-buffers
# The stage views are read as they stand, and the script fails where one is missing, so that this report never
# starts a layout run.
repair-buffers:
	@mkdir -p $(BUFFERS_DIR)
	BUFFERS_SYNTH=$(BUILD)/synth/spurrite_cfa.v BUFFERS_STAGES="$(BUFFERS_STAGES)" BUFFERS_OUT=$(BUFFERS_DIR)/reasons.txt \
	  FLOW_THREADS=$(BUFFERS_THREADS) $(OPENROAD) flow/repair_buffers.tcl > $(BUFFERS_DIR)/reasons.log 2>&1 \
	  || (tail -20 $(BUFFERS_DIR)/reasons.log && false)
	@grep -E "^repair buffers:" $(BUFFERS_DIR)/reasons.log

# The script must fail on a log whose repair summary it cannot read
test-repair-buffers:
	@mkdir -p $(BUFFERS_DIR)/bad_log
	@if BUFFERS_SYNTH=$(BUFFERS_CASE)/synth.v BUFFERS_STAGES="place=$(BUFFERS_CASE)/place.def" \
	  BUFFERS_OUT=$(BUFFERS_DIR)/bad_log/reasons.txt FLOW_THREADS=1 $(OPENROAD) flow/repair_buffers.tcl \
	  > $(BUFFERS_DIR)/bad_log/reasons.log 2>&1; then \
	  echo "test-repair-buffers: FAIL the script passed a log line it cannot read"; exit 1; \
	elif grep -q "FAIL place: unparsed line" $(BUFFERS_DIR)/bad_log/reasons.log; then \
	  grep "FAIL" $(BUFFERS_DIR)/bad_log/reasons.log; echo "test-repair-buffers: PASS the script caught the unread log line"; \
	else tail -5 $(BUFFERS_DIR)/bad_log/reasons.log; echo "test-repair-buffers: FAIL the script stopped for another reason"; exit 1; fi
