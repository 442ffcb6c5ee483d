# Liberty models, model check and seam check

MODEL_DIR := $(BUILD)/models
MODEL_CHECK_DIR := $(MODEL_DIR)/check
SEAM_DIR := $(MODEL_DIR)/seam
MODEL_THREADS ?= 2
SLOW_MODEL := $(MODEL_DIR)/spurrite_cfa_slow_1p08V_125C.lib
FAST_MODEL := $(MODEL_DIR)/spurrite_cfa_fast_1p32V_m40C.lib
SEAM_LEF ?= $(BUILD)/handoff/spurrite_cfa.lef
SEAM_SHORT_PERIOD := 4.0

# The model side has no LEF for openroad to link with, so it runs in the plain timer
STA := sta -no_splash -exit
# The macro side runs in the router, or in sign-off's timer with MACRO_TIMER='$(OPENROAD)', six times slower
MACRO_TIMER ?= $(LAYOUT)

.PHONY: models model-check test-model-check seam-check test-seam-check

# Write each model in a session of its own, slow on the maximum-RC wires and fast on the minimum-RC ones
define model_rule
$(MODEL_DIR)/spurrite_cfa_$(2).lib: $(FINAL_DIR)/spurrite_cfa.def $(FINAL_DIR)/spurrite_cfa.spef flow/timing_model.tcl $(FLOW_COMMON)
	@mkdir -p $(MODEL_DIR)
	FLOW_CORNER=$(1) FLOW_DEF=$(FINAL_DIR)/spurrite_cfa.def FLOW_SPEF=$(FINAL_DIR)/spurrite_cfa_$(3).spef FLOW_MODEL=$$@ \
	  FLOW_THREADS=$(MODEL_THREADS) $(LAYOUT) flow/timing_model.tcl > $(MODEL_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(MODEL_DIR)/$(1).log; exit 1; }
	@grep -E "^timing model:" $(MODEL_DIR)/$(1).log

$(MODEL_CHECK_DIR)/$(1)_macro.txt: $(FINAL_DIR)/spurrite_cfa.v $(FINAL_DIR)/spurrite_cfa.spef flow/model_check.tcl flow/settings.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	FLOW_CORNER=$(1) FLOW_CHECK_SIDE=macro FLOW_CHECK_DIR=$(MODEL_CHECK_DIR) FLOW_NETLIST=$(FINAL_DIR)/spurrite_cfa.v \
	  FLOW_SPEF=$(FINAL_DIR)/spurrite_cfa_$(3).spef FLOW_THREADS=$(MODEL_THREADS) $(MACRO_TIMER) flow/model_check.tcl \
	  > $(MODEL_CHECK_DIR)/$(1)_macro.log 2>&1 || { rm -f $$@; tail -20 $(MODEL_CHECK_DIR)/$(1)_macro.log; exit 1; }
	@grep -E "^model check:" $(MODEL_CHECK_DIR)/$(1)_macro.log
endef
$(eval $(call model_rule,slow,slow_1p08V_125C,max))
$(eval $(call model_rule,fast,fast_1p32V_m40C,min))

models: $(SLOW_MODEL) $(FAST_MODEL)

# Check every port arc of both models against the extracted macro, within 3% of the port's clock period
model-check: $(SLOW_MODEL) $(FAST_MODEL) $(MODEL_CHECK_DIR)/slow_macro.txt $(MODEL_CHECK_DIR)/fast_macro.txt
	@status=0; for corner in slow:$(SLOW_MODEL) fast:$(FAST_MODEL); do \
	  name=$${corner%%:*}; log=$(MODEL_CHECK_DIR)/$${name}_model.log; \
	  FLOW_CORNER=$$name FLOW_CHECK_SIDE=model FLOW_CHECK_DIR=$(MODEL_CHECK_DIR) FLOW_MODEL=$${corner#*:} \
	    $(STA) flow/model_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^model check:" $$log || tail -5 $$log; \
	  grep -q "^model check: .*: PASS" $$log || status=1; \
	done; exit $$status

# The check must fail on a model with one arc moved
test-model-check: $(SLOW_MODEL) $(MODEL_CHECK_DIR)/slow_macro.txt
	@mkdir -p $(MODEL_CHECK_DIR)/moved_arc
	@cp $(MODEL_CHECK_DIR)/slow_macro.txt $(MODEL_CHECK_DIR)/spurrite_cfa_check.v $(MODEL_CHECK_DIR)/moved_arc/
	@tclsh tests/cases/model_moved_arc.tcl $(SLOW_MODEL) $(MODEL_CHECK_DIR)/moved_arc/spurrite_cfa_slow_1p08V_125C.lib
	@log=$(MODEL_CHECK_DIR)/moved_arc/check.log; \
	if FLOW_CORNER=slow FLOW_CHECK_SIDE=model FLOW_CHECK_DIR=$(MODEL_CHECK_DIR)/moved_arc \
	  FLOW_MODEL=$(MODEL_CHECK_DIR)/moved_arc/spurrite_cfa_slow_1p08V_125C.lib $(STA) flow/model_check.tcl > $$log 2>&1; then \
	  echo "test-model-check: FAIL the check passed a model with a moved arc"; exit 1; \
	elif grep -q -F "over the limit: {cmd_in_data[5]} setup" $$log; then \
	  grep -E "over the limit|missing|FAIL" $$log; echo "test-model-check: PASS the check caught the moved arc"; \
	else tail -5 $$log; echo "test-model-check: FAIL the check failed, but not on the moved arc"; exit 1; fi

# Check two abutted instances for pins that meet and for setup and hold across the seam
seam-check: $(SLOW_MODEL) $(FAST_MODEL) $(SEAM_LEF) flow/seam_check.tcl
	@mkdir -p $(SEAM_DIR)
	@FLOW_SEAM_LEF=$(SEAM_LEF) FLOW_SEAM_DIR=$(SEAM_DIR) FLOW_SLOW_MODEL=$(SLOW_MODEL) FLOW_FAST_MODEL=$(FAST_MODEL) \
	  $(OPENROAD) flow/seam_check.tcl > $(SEAM_DIR)/seam.log 2>&1; status=$$?; \
	grep -E "^seam check:" $(SEAM_DIR)/seam.log || tail -5 $(SEAM_DIR)/seam.log; \
	grep -q "^seam check: PASS" $(SEAM_DIR)/seam.log || status=1; exit $$status

# The check must fail on an abstract with a moved pin, and on a period that the seam can't meet
test-seam-check: $(SLOW_MODEL) $(FAST_MODEL) $(SEAM_LEF) flow/seam_check.tcl
	@mkdir -p $(SEAM_DIR)/moved_pin $(SEAM_DIR)/short_period
	@tclsh tests/cases/lef_moved_pin.tcl $(SEAM_LEF) $(SEAM_DIR)/moved_pin/spurrite_cfa.lef
	@log=$(SEAM_DIR)/moved_pin/seam.log; \
	if FLOW_SEAM_LEF=$(SEAM_DIR)/moved_pin/spurrite_cfa.lef FLOW_SEAM_DIR=$(SEAM_DIR)/moved_pin FLOW_SLOW_MODEL=$(SLOW_MODEL) \
	  FLOW_FAST_MODEL=$(FAST_MODEL) $(OPENROAD) flow/seam_check.tcl > $$log 2>&1; then \
	  echo "test-seam-check: FAIL the check passed a moved pin"; exit 1; \
	elif grep -q -F "seam check: pin cmd_in_data[5]" $$log; then \
	  grep -E "^seam check: (pin|FAIL)" $$log; echo "test-seam-check: the check caught the moved pin"; \
	else tail -5 $$log; echo "test-seam-check: FAIL the check failed, but not on the moved pin"; exit 1; fi
	@log=$(SEAM_DIR)/short_period/seam.log; \
	if FLOW_SEAM_LEF=$(SEAM_LEF) FLOW_SEAM_DIR=$(SEAM_DIR)/short_period FLOW_SEAM_PERIOD=$(SEAM_SHORT_PERIOD) \
	  FLOW_SLOW_MODEL=$(SLOW_MODEL) FLOW_FAST_MODEL=$(FAST_MODEL) $(OPENROAD) flow/seam_check.tcl > $$log 2>&1; then \
	  echo "test-seam-check: FAIL the check passed a period of $(SEAM_SHORT_PERIOD) ns"; exit 1; \
	elif grep -q "^seam check: slow setup: slack -" $$log; then \
	  grep -E "^seam check: (slow|fast|FAIL)" $$log; echo "test-seam-check: PASS the check caught the moved pin and the short period"; \
	else tail -5 $$log; echo "test-seam-check: FAIL the check failed, but not on setup"; exit 1; fi
