# Spare cells

SPARES_DIR := $(BUILD)/spares
CHECK_DEF ?= $(FINAL_DIR)/spurrite_cfa.def
SPARE_MAP ?= $(BUILD)/handoff/spurrite_cfa_spares.txt

.PHONY: check-spares test-check-spares spare-map

# Every group whole, tied and open, and beside a clock leaf with room
check-spares: $(CHECK_DEF)
	@mkdir -p $(SPARES_DIR)
	@CHECK_DEF=$< $(OPENROAD) flow/check_spares.tcl > $(SPARES_DIR)/check.log 2>&1 \
	  || { grep -E "^check spares:|Error" $(SPARES_DIR)/check.log || tail -20 $(SPARES_DIR)/check.log; exit 1; }
	@grep -E "^check spares:" $(SPARES_DIR)/check.log

# The check must fail on a copy of the layout with one spare gate taken out
test-check-spares: $(CHECK_DEF)
	@mkdir -p $(SPARES_DIR)/lost_cell
	@FLOW_DEF=$< BAD_DEF=$(SPARES_DIR)/lost_cell/lost_cell.def $(OPENROAD) tests/cases/spare_lost_cell.tcl \
	  > $(SPARES_DIR)/lost_cell/case.log 2>&1 || { tail -5 $(SPARES_DIR)/lost_cell/case.log; exit 1; }
	@if CHECK_DEF=$(SPARES_DIR)/lost_cell/lost_cell.def $(OPENROAD) flow/check_spares.tcl > $(SPARES_DIR)/lost_cell/check.log 2>&1; then \
	  echo "test-check-spares: FAIL the check passed a group with a lost cell"; exit 1; \
	elif grep -q "group spare_000 has lost spare_000_nand2_b" $(SPARES_DIR)/lost_cell/check.log; then \
	  grep "FAIL\|has lost" $(SPARES_DIR)/lost_cell/check.log; echo "test-check-spares: PASS the check caught the lost cell"; \
	else tail -5 $(SPARES_DIR)/lost_cell/check.log; echo "test-check-spares: FAIL the check stopped for another reason"; exit 1; fi

# Hand-off view of the groups, written only from a layout that passes the check
spare-map: $(CHECK_DEF) flow/spare_map.tcl flow/check_spares.tcl
	@mkdir -p $(SPARES_DIR) $(dir $(SPARE_MAP))
	@CHECK_DEF=$< SPARE_MAP=$(SPARE_MAP) $(OPENROAD) flow/spare_map.tcl > $(SPARES_DIR)/map.log 2>&1 \
	  || { grep -E "^check spares:|Error" $(SPARES_DIR)/map.log || tail -20 $(SPARES_DIR)/map.log; exit 1; }
	@grep -E "^(check spares|spare map):" $(SPARES_DIR)/map.log
