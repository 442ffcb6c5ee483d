# Clock-gating estimate

ESTIMATE_DIR := $(BUILD)/estimate
ESTIMATE_TABLE := runs/11/enable_activity.tsv
ESTIMATE_SPLIT := runs/11/clock_split.tsv
TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: gating-estimate test-gating-estimate gating-table

# Clock and total power of the new synthesis on release 1.0's workload activity
gating-estimate: $(ESTIMATE_DIR)/estimate.txt
$(ESTIMATE_DIR)/estimate.txt: $(SYNTH_DIR)/spurrite_cfa.v $(SYNTH_DIR)/registers.tsv $(ESTIMATE_TABLE) $(ESTIMATE_SPLIT) flow/gating_estimate.py
	@mkdir -p $(ESTIMATE_DIR)
	python3 flow/gating_estimate.py estimate --table $(ESTIMATE_TABLE) --split $(ESTIMATE_SPLIT) \
	  --registers $(SYNTH_DIR)/registers.tsv --netlist $(SYNTH_DIR)/spurrite_cfa.v --liberty $(TYPICAL_LIB) > $@.new
	@mv $@.new $@
	@cat $@

# Synthesis writes the register list beside the netlist
$(SYNTH_DIR)/registers.tsv: $(SYNTH_DIR)/spurrite_cfa.v

# The estimate must stop on a gated register that the enable table lacks
test-gating-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	@if python3 flow/gating_estimate.py estimate --table $(ESTIMATE_TABLE) --split $(ESTIMATE_SPLIT) \
	  --registers tests/cases/gating_estimate_unknown_register.tsv --netlist $(SYNTH_DIR)/spurrite_cfa.v \
	  --liberty $(TYPICAL_LIB) > $(ESTIMATE_DIR)/bad.log 2>&1; then \
	  echo "test-gating-estimate: FAIL the estimate accepted an unknown register"; exit 1; \
	elif grep -q "FAIL register u_pose.missing_register\[0\]\$$_DFFE_PP_ behind .* is not in the enable table" $(ESTIMATE_DIR)/bad.log; then \
	  grep FAIL $(ESTIMATE_DIR)/bad.log; echo "test-gating-estimate: PASS the estimate stopped on the unknown register"; \
	else cat $(ESTIMATE_DIR)/bad.log; echo "test-gating-estimate: FAIL the estimate stopped for another reason"; exit 1; fi

# Regenerate the committed tables from a release build folder and its whole sign-off run
RELEASE_BUILD ?=
RELEASE_SIGNOFF ?= $(RELEASE_BUILD)/signoff/full
RELEASE_SOURCE ?= release 1.0, whole sign-off run at commit 5f54af4
SRAM_TYPICAL_LIB = $(or $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1)_typ_1p20V_25C.lib)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib)
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
gating-table: $(SYNTH_DIR)/spurrite_cfa.v $(SYNTH_DIR)/registers.tsv
	@test -n "$(RELEASE_BUILD)" || { echo "gating-table: FAIL set RELEASE_BUILD to the release build folder"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	python3 flow/gating_estimate.py extract --source "$(RELEASE_SOURCE)" \
	  --netlist $(RELEASE_BUILD)/final/spurrite_cfa.v --synth-netlist $(RELEASE_BUILD)/synth/spurrite_cfa.v \
	  --registers $(RELEASE_BUILD)/synth/registers.tsv --activity $(RELEASE_SIGNOFF)/activity/activity.tcl \
	  --power $(RELEASE_SIGNOFF)/power/instances.tsv --report $(RELEASE_SIGNOFF)/report.json \
	  --parasitics $(RELEASE_SIGNOFF)/parasitics/typ_1p20V_25C.spef --liberty $(TYPICAL_LIB) \
	  $(foreach master,$(SRAM_MASTERS),--sram-liberty $(call SRAM_TYPICAL_LIB,$(master))) \
	  --check-netlist $(SYNTH_DIR)/spurrite_cfa.v --check-registers $(SYNTH_DIR)/registers.tsv \
	  --table $(ESTIMATE_TABLE) --split $(ESTIMATE_SPLIT) > $(ESTIMATE_DIR)/table.log 2>&1; \
	  status=$$?; cat $(ESTIMATE_DIR)/table.log; exit $$status
