# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
MODEL_DIR := $(BUILD)/models
HANDOFF_MODES := func shift
HANDOFF_COPIES := $(HANDOFF_DIR)/spurrite_cfa.gds $(HANDOFF_DIR)/spurrite_cfa.v \
  $(HANDOFF_DIR)/spurrite_cfa_slow_1p08V_125C.lib $(HANDOFF_DIR)/spurrite_cfa_fast_1p32V_m40C.lib \
  $(HANDOFF_DIR)/spurrite_cfa_max.spef $(HANDOFF_DIR)/spurrite_cfa_min.spef
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/spurrite_cfa.lef $(HANDOFF_DIR)/spurrite_cfa.pins \
  $(HANDOFF_DIR)/spurrite_cfa_pins.def $(HANDOFF_DIR)/spurrite_cfa_spares.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/spurrite_cfa_$(mode).sdc)
# Views committed under views/, which sign-off holds to the built ones
COMMITTED_VIEWS := spurrite_cfa.lef spurrite_cfa_slow_1p08V_125C.lib spurrite_cfa_fast_1p32V_m40C.lib \
  spurrite_cfa_pins.def spurrite_cfa_spares.txt

.PHONY: handoff handoff-views views check-abstract test-check-abstract test-check-sdc-view picture-units

# Every view, then their sizes
handoff: handoff-views
handoff-views: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: FAIL $$view is missing or empty"; exit 1; }; \
	  printf "  %-34s %12s bytes  %s\n" $$(basename $$view) $$(stat -c %s $$view) $$(du -h $$view | cut -f1); \
	done

# Copy the built views that are committed into views/
views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	@for view in $(COMMITTED_VIEWS); do cp $(HANDOFF_DIR)/$$view views/$$view; echo "views: $$view"; done

# The final stage writes the netlist beside the DEF, and the extraction writes both RC corners beside the nominal SPEF
$(FINAL_DIR)/spurrite_cfa.v: $(FINAL_DIR)/spurrite_cfa.def
$(FINAL_DIR)/spurrite_cfa_max.spef $(FINAL_DIR)/spurrite_cfa_min.spef: $(FINAL_DIR)/spurrite_cfa.spef

# Copies of the final views and the timing models
$(HANDOFF_DIR)/spurrite_cfa.gds: $(FINAL_DIR)/spurrite_cfa.gds
$(HANDOFF_DIR)/spurrite_cfa.v: $(FINAL_DIR)/spurrite_cfa.v
$(HANDOFF_DIR)/spurrite_cfa_max.spef: $(FINAL_DIR)/spurrite_cfa_max.spef
$(HANDOFF_DIR)/spurrite_cfa_min.spef: $(FINAL_DIR)/spurrite_cfa_min.spef
$(HANDOFF_DIR)/spurrite_cfa_slow_1p08V_125C.lib: $(MODEL_DIR)/spurrite_cfa_slow_1p08V_125C.lib
$(HANDOFF_DIR)/spurrite_cfa_fast_1p32V_m40C.lib: $(MODEL_DIR)/spurrite_cfa_fast_1p32V_m40C.lib
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	@test -s $< || { echo "handoff: FAIL $< is missing or empty"; exit 1; }
	cp $< $@

# Pin order along each edge
$(HANDOFF_DIR)/spurrite_cfa.pins: $(FINAL_DIR)/spurrite_cfa.def flow/pin_order_view.py
	@mkdir -p $(@D)
	python3 flow/pin_order_view.py $< $@.new
	@mv $@.new $@

# Pin-placement views, the die and pins alone: release 1.3's from its final layout, release 1.2's from its abstract
# The core is the frozen outline's, with its lower edge snapped to the 3.78 um rows as the floorplan does. The
# view of release 1.3 fails when its rows span any other core.
PIN_VIEW_SITE_LEF = $(shell echo 'source flow/settings.tcl; puts $$cell_lef' | tclsh)
PIN_VIEW_CORE = $(shell echo 'source flow/settings.tcl; source flow/outline.tcl; set y0 [expr {3.78 * ceil($$core_margin / 3.78)}]; \
  puts [format "%.2f %.2f %.2f %.2f" $$core_margin $$y0 [expr {$$core_margin + $$core_width}] [expr {$$y0 + $$core_height}]]' | tclsh)
.PHONY: pin-view pin-view-1.2
pin-view: $(HANDOFF_DIR)/spurrite_cfa_pins.def
$(HANDOFF_DIR)/spurrite_cfa_pins.def: $(FINAL_DIR)/spurrite_cfa.def flow/pin_view.py flow/outline.tcl
	@mkdir -p $(@D)
	python3 flow/pin_view.py $< $@ --site-lef $(PIN_VIEW_SITE_LEF) --core $(PIN_VIEW_CORE)
pin-view-1.2:
	python3 flow/pin_view.py views_1.2/spurrite_cfa.lef flow/pins_1.2.def --site-lef $(PIN_VIEW_SITE_LEF) --core $(PIN_VIEW_CORE)

# LEF abstract, read back and held to the pins, the keep-out and the free TopMetal2
$(HANDOFF_DIR)/spurrite_cfa.lef: $(FINAL_DIR)/spurrite_cfa.def $(HANDOFF_DIR)/spurrite_cfa.pins flow/abstract.tcl \
  flow/lef_keepout.py flow/abstract_check.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	FLOW_DEF=$< FLOW_RAW_LEF=$(HANDOFF_WORK)/spurrite_cfa.raw.lef FLOW_LEF=$(HANDOFF_WORK)/spurrite_cfa.lef \
	  $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log && false)
	@grep -E "^abstract:" $(HANDOFF_WORK)/abstract.log
	FLOW_LEF=$(HANDOFF_WORK)/spurrite_cfa.lef FLOW_PINS=$(HANDOFF_DIR)/spurrite_cfa.pins \
	  $(OPENROAD) flow/abstract_check.tcl > $(HANDOFF_WORK)/abstract_check.log 2>&1 \
	  || (grep -E "^abstract check:|Error" $(HANDOFF_WORK)/abstract_check.log; false)
	@grep -E "^abstract check:" $(HANDOFF_WORK)/abstract_check.log
	cp $(HANDOFF_WORK)/spurrite_cfa.lef $@

check-abstract: $(HANDOFF_DIR)/spurrite_cfa.lef

# The check must fail on an abstract that obstructs TopMetal2 in the keep-out
test-check-abstract: $(HANDOFF_DIR)/spurrite_cfa.lef
	@sed '/^  OBS$$/r tests/cases/abstract_topmetal2_keepout.lef' $< > $(HANDOFF_WORK)/abstract_bad.lef
	@if FLOW_LEF=$(HANDOFF_WORK)/abstract_bad.lef FLOW_PINS=$(HANDOFF_DIR)/spurrite_cfa.pins \
	  $(OPENROAD) flow/abstract_check.tcl > $(HANDOFF_WORK)/abstract_check_bad.log 2>&1; then \
	  echo "test-check-abstract: FAIL the check passed an obstruction on TopMetal2 in the keep-out"; exit 1; \
	else grep -E "FAIL" $(HANDOFF_WORK)/abstract_check_bad.log; echo "test-check-abstract: PASS the check caught the obstruction"; fi

# SDC view of each mode, written from the project's constraints and read back alone on the final netlist
SDC_VIEW_INPUTS = $(FINAL_DIR)/spurrite_cfa.v $(FINAL_DIR)/spurrite_cfa_max.spef $(FINAL_DIR)/spurrite_cfa_min.spef
SDC_VIEW_ENV = FLOW_NETLIST=$(FINAL_DIR)/spurrite_cfa.v FLOW_SPEF_MAX=$(FINAL_DIR)/spurrite_cfa_max.spef \
  FLOW_SPEF_MIN=$(FINAL_DIR)/spurrite_cfa_min.spef
define sdc_view_check
FLOW_MODE=$(1) FLOW_VIEW=$(2) FLOW_SOURCE=$(HANDOFF_WORK)/sdc FLOW_OUT=$(3) $(SDC_VIEW_ENV) \
  $(OPENROAD) flow/sdc_view.tcl > $(3).log 2>&1 && ! grep -E "^\[(WARNING|ERROR) " $(3).log
endef
$(HANDOFF_DIR)/spurrite_cfa_%.sdc: constraints/%.sdc $(SDC_VIEW_INPUTS) flow/sdc_view.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/sdc
	FLOW_MODE=$* FLOW_OUT=$(HANDOFF_WORK)/sdc $(SDC_VIEW_ENV) $(OPENROAD) flow/sdc_view.tcl \
	  > $(HANDOFF_WORK)/sdc_$*_source.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*_source.log && false)
	@grep -E "^sdc view:" $(HANDOFF_WORK)/sdc_$*_source.log
	@$(call sdc_view_check,$*,$(HANDOFF_WORK)/sdc/spurrite_cfa_$*.sdc,$(HANDOFF_WORK)/sdc_$*_view) \
	  || (grep -E "^sdc view:|^\[(WARNING|ERROR) |Error" $(HANDOFF_WORK)/sdc_$*_view.log; false)
	@grep -E "^sdc view:" $(HANDOFF_WORK)/sdc_$*_view.log
	cp $(HANDOFF_WORK)/sdc/spurrite_cfa_$*.sdc $@

# The read-back must fail on a view with a heavier load on one output
test-check-sdc-view: $(HANDOFF_DIR)/spurrite_cfa_func.sdc
	@cat $< tests/cases/sdc_view_heavy_load.sdc > $(HANDOFF_WORK)/sdc_view_bad.sdc
	@if $(call sdc_view_check,func,$(HANDOFF_WORK)/sdc_view_bad.sdc,$(HANDOFF_WORK)/sdc_view_bad); then \
	  echo "test-check-sdc-view: FAIL the read-back passed a changed load"; exit 1; \
	else grep -E "FAIL|  (source|view):" $(HANDOFF_WORK)/sdc_view_bad.log; echo "test-check-sdc-view: PASS the read-back caught the changed load"; fi

# Small layout picture of the units for the README
picture-units: $(FINAL_DIR)/spurrite_cfa.def
	PICTURE_DEF=$< PICTURE_PNG=doc/images/units.png klayout -zz -r flow/picture_units.py

# Spare map of the final layout
$(HANDOFF_DIR)/spurrite_cfa_spares.txt: $(FINAL_DIR)/spurrite_cfa.def flow/spare_map.tcl flow/check_spares.tcl
	$(MAKE) --no-print-directory spare-map CHECK_DEF=$< SPARE_MAP=$@
