# Spurrite-CFA build

include tools/tools.mk

LANES ?= 2
FILE_LIST ?= rtl/files.f
BUILD := build
OPENROAD := openroad -exit -no_init

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
STAMP_DIR := $(BUILD)/stamps
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FIX_DIR := $(BUILD)/fix
FINAL_DIR := $(BUILD)/final

.PHONY: all synth outline floorplan place check-floorplan test-check-floorplan bench signoff-sources signoff-early check-slack test-check-slack fourstate test-fourstate picture ci clean FORCE
all: gds

# Content stamps: each stage reruns only when the content of its inputs changes.
# A stamp is rewritten only when the sums differ, so its time moves with the content alone. The sums go to a
# file of each process's own first, since makes that run side by side check the same stamps.
define stamp
$(STAMP_DIR)/$(1).sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new && echo "LANES=$(LANES) ECO_PASSES=$(ECO_PASSES)" >> $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FILE_LIST) 2>/dev/null)
FLOW_COMMON := flow/settings.tcl constraints/func.sdc
$(eval $(call stamp,synth,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/gating_except.txt $(FLOW_COMMON)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pins_1.2.def flow/outline.tcl flow/scan_swap.tcl flow/gate_merge.tcl $(FLOW_COMMON)))
$(eval $(call stamp,place,flow/place.tcl flow/regions.tcl flow/spares.tcl flow/port_cells.tcl flow/sram_ties.tcl flow/scan_stitch.tcl flow/trace.tcl $(FLOW_COMMON)))

# Synthesis
synth: $(SYNTH_DIR)/spurrite_cfa.v
$(SYNTH_DIR)/spurrite_cfa.v: $(STAMP_DIR)/synth.sum
	@test -f $(FILE_LIST) || (echo "synth: $(FILE_LIST) is missing" && false)
	$(SYNTHESIZE) $(FILE_LIST) constraints/func.sdc $(SYNTH_DIR) $(LANES) > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log && false)
	@grep "^synthesis:" $(SYNTH_DIR).log
	@cat $(SYNTH_DIR)/units.rpt

# The gating margin check must stop synthesis when enables miss it; a 2 ns margin is more than any has
.PHONY: test-gating-margin
test-gating-margin:
	@mkdir -p $(BUILD)/gating_margin_bad
	@if GATING_MARGIN=2.0 $(SYNTHESIZE) $(FILE_LIST) constraints/func.sdc $(BUILD)/gating_margin_bad $(LANES) \
	    > $(BUILD)/gating_margin_bad.log 2>&1; then \
	  echo "test-gating-margin: FAIL synthesis passed enables that miss a 2 ns margin"; exit 1; \
	elif grep -q "miss the gating margin" $(BUILD)/gating_margin_bad.log; then \
	  grep "FAIL" $(BUILD)/gating_margin_bad.log; echo "test-gating-margin: PASS the check caught the late enables"; \
	else tail -5 $(BUILD)/gating_margin_bad.log; echo "test-gating-margin: FAIL synthesis stopped for another reason"; exit 1; fi

# Outline, regenerated on request only since it is frozen at RTL freeze
outline: $(SYNTH_DIR)/spurrite_cfa.v
	tclsh flow/make_outline.tcl $(SYNTH_DIR)/units.rpt flow/settings.tcl flow/outline.tcl

# Floorplan, pins, power grid and scan swap
floorplan: $(FLOORPLAN_DIR)/scan.odb
$(FLOORPLAN_DIR)/scan.odb: $(SYNTH_DIR)/spurrite_cfa.v $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(FLOORPLAN_DIR)
	FLOW_NETLIST=$(SYNTH_DIR)/spurrite_cfa.v FLOW_OUT=$(FLOORPLAN_DIR) $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/floorplan.log && false)
	@grep -E "^(floorplan|pins):" $(FLOORPLAN_DIR)/floorplan.log
	FLOW_IN=$(FLOORPLAN_DIR) FLOW_OUT=$(FLOORPLAN_DIR) $(LAYOUT) flow/scan_swap.tcl > $(FLOORPLAN_DIR)/scan_swap.log 2>&1 || (tail -20 $(FLOORPLAN_DIR)/scan_swap.log && false)
	@grep -E "^scan swap:" $(FLOORPLAN_DIR)/scan_swap.log

# Placement, scan stitching and placed timing
place: $(PLACE_DIR)/place.def
$(PLACE_DIR)/place.def: $(FLOORPLAN_DIR)/scan.odb $(STAMP_DIR)/place.sum
	@mkdir -p $(PLACE_DIR)
	FLOW_IN=$(FLOORPLAN_DIR) FLOW_OUT=$(PLACE_DIR) $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || (tail -20 $(PLACE_DIR)/place.log && false)
	@grep -E "^(place|scan stitch):" $(PLACE_DIR)/place.log

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/place.def
	CHECK_DEF=$(PLACE_DIR)/place.def $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a pin-order file with a moved pin, on a far input buffer and a stray block of cells,
# and on the pending items once the pending list is empty or lists them at smaller distances
CHECK_FLOORPLAN_DIR ?= $(BUILD)/check_floorplan
test-check-floorplan: $(PLACE_DIR)/place.def
	@mkdir -p $(CHECK_FLOORPLAN_DIR)
	@if CHECK_DEF=$(PLACE_DIR)/place.def CHECK_PIN_ORDER=tests/cases/pin_order_moved_pin.cfg \
	  $(OPENROAD) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN_DIR)/moved_pin.log 2>&1; then \
	  echo "test-check-floorplan: FAIL the check passed a moved pin"; exit 1; \
	elif grep -q "^check: FAIL pin_sides" $(CHECK_FLOORPLAN_DIR)/moved_pin.log; then \
	  grep "^check: FAIL pin_sides" $(CHECK_FLOORPLAN_DIR)/moved_pin.log; echo "test-check-floorplan: PASS the check caught the moved pin"; \
	else tail -5 $(CHECK_FLOORPLAN_DIR)/moved_pin.log; echo "test-check-floorplan: FAIL the check missed the moved pin"; exit 1; fi
	@CHECK_DEF=$(PLACE_DIR)/place.def BAD_DEF=$(CHECK_FLOORPLAN_DIR)/bad_placement.def \
	  $(OPENROAD) tests/cases/floorplan_bad_placement.tcl > $(CHECK_FLOORPLAN_DIR)/bad_placement_write.log 2>&1 || \
	  (tail -5 $(CHECK_FLOORPLAN_DIR)/bad_placement_write.log && false)
	@grep "^floorplan_bad_placement:" $(CHECK_FLOORPLAN_DIR)/bad_placement_write.log
	@if CHECK_DEF=$(CHECK_FLOORPLAN_DIR)/bad_placement.def \
	  $(OPENROAD) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN_DIR)/bad_placement.log 2>&1; then \
	  echo "test-check-floorplan: FAIL the check passed a far input buffer and a stray block"; exit 1; \
	elif grep -q "^check: FAIL input_buffers .*cmd_in_data\[0\] 200 um" $(CHECK_FLOORPLAN_DIR)/bad_placement.log && \
	  grep -q "^check: FAIL unit_command" $(CHECK_FLOORPLAN_DIR)/bad_placement.log; then \
	  grep -E "^check: FAIL (input_buffers|unit_command)" $(CHECK_FLOORPLAN_DIR)/bad_placement.log; \
	  echo "test-check-floorplan: PASS the check caught the far input buffer and the stray block"; \
	else grep "^check: FAIL" $(CHECK_FLOORPLAN_DIR)/bad_placement.log; \
	  echo "test-check-floorplan: FAIL the check missed the far input buffer or the stray block"; exit 1; fi
	@if CHECK_DEF=$(PLACE_DIR)/place.def CHECK_PENDING=tests/cases/pending_empty \
	  $(OPENROAD) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN_DIR)/pending_empty.log 2>&1; then \
	  echo "test-check-floorplan: FAIL the check passed the pending items with an empty pending list"; exit 1; \
	elif grep -q "^check: FAIL input_registers_pins .*[0-9]" $(CHECK_FLOORPLAN_DIR)/pending_empty.log && \
	  ! grep -q "listed in" $(CHECK_FLOORPLAN_DIR)/pending_empty.log; then \
	  grep "^check: FAIL" $(CHECK_FLOORPLAN_DIR)/pending_empty.log | cut -c1-160; \
	  echo "test-check-floorplan: PASS the check failed the pin-bound first registers once they were not listed"; \
	else grep "^check: FAIL" $(CHECK_FLOORPLAN_DIR)/pending_empty.log | cut -c1-160; \
	  echo "test-check-floorplan: FAIL the check stopped for another reason with an empty pending list"; exit 1; fi
	@if CHECK_DEF=$(PLACE_DIR)/place.def CHECK_PENDING=tests/cases/pending_tight \
	  $(OPENROAD) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN_DIR)/pending_tight.log 2>&1; then \
	  echo "test-check-floorplan: FAIL the check passed pin-bound ports listed at smaller distances"; exit 1; \
	elif grep -q "^check: FAIL input_registers_pins .*[0-9]" $(CHECK_FLOORPLAN_DIR)/pending_tight.log && \
	  ! grep -q "listed in" $(CHECK_FLOORPLAN_DIR)/pending_tight.log; then \
	  echo "test-check-floorplan: PASS the check failed ports whose distances exceed the listed ones"; \
	else grep "^check: FAIL" $(CHECK_FLOORPLAN_DIR)/pending_tight.log | cut -c1-160; \
	  echo "test-check-floorplan: FAIL the check stopped for another reason with listed distances too small"; exit 1; fi

# The pin script must fail on a view with one port renamed: one port without a pin, one pin without a port
.PHONY: test-pins
test-pins: $(FLOORPLAN_DIR)/scan.odb
	@mkdir -p $(BUILD)/pins_bad
	@if FLOW_DEF=$(FLOORPLAN_DIR)/floorplan.def BAD_VIEW=$(BUILD)/pins_bad/view.def \
	  $(OPENROAD) tests/cases/pins_renamed_port.tcl > $(BUILD)/pins_bad/case.log 2>&1; then \
	  echo "test-pins: FAIL the pin script passed a view with a renamed port"; exit 1; \
	elif grep -q "FAIL 1 ports have no pin" $(BUILD)/pins_bad/case.log && grep -q "FAIL 1 pins of .* are no port" $(BUILD)/pins_bad/case.log; then \
	  grep "FAIL" $(BUILD)/pins_bad/case.log; echo "test-pins: PASS the pin script caught the missing and the extra pin"; \
	else tail -5 $(BUILD)/pins_bad/case.log; echo "test-pins: FAIL the pin script stopped for another reason"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(SYNTH_DIR).log $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FIX_DIR) $(FINAL_DIR) $(STAMP_DIR)

FORCE:

# Testbench on the RTL, every run
bench:
	tb/run.sh

# Sign-off groups that need only the sources
SIGNOFF_CONFIG := signoff/spurrite_cfa.toml
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_SOURCE_JOBS ?= 8
COMMA := ,
signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_SOURCE_CHECKS) --out $(BUILD)/signoff/sources -j $(SIGNOFF_SOURCE_JOBS)

# Constraints and taps on the placed design
signoff-early: $(PLACE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def --out $(BUILD)/signoff/early -j 8

# Placed slack against the pending list, and the same check on an empty list
check-slack: $(PLACE_DIR)/place.def
	tclsh flow/check_slack.tcl $(PLACE_DIR)/timing.rpt signoff/pending

test-check-slack:
	@if tclsh flow/check_slack.tcl tests/cases/timing_negative.rpt tests/cases/pending_empty; then \
	  echo "test-check-slack: FAIL a negative group passed an empty pending list"; exit 1; \
	else echo "test-check-slack: PASS the check caught the unlisted negative slack"; fi

# Four-state reset check, and the same check with the resets left off
fourstate:
	tools/fourstate.sh

test-fourstate:
	@if BUILD_DIR=$(BUILD)/fourstate_bad tools/fourstate.sh +no_reset; then \
	  echo "test-fourstate: FAIL unknown outputs passed"; exit 1; \
	else echo "test-fourstate: PASS the check caught the unknown outputs"; fi

# Continuous integration: the sources' checks beside the flow at full size, then the layout's checks side by side
# Each group writes its own log under $(CI_DIR), which is printed once the group ends.
CI_DIR := $(BUILD)/ci
define side_by_side
	@mkdir -p $(CI_DIR); status=0; pids=""; \
	for group in $(1); do \
	  $(MAKE) --no-print-directory $$group > $(CI_DIR)/$$group.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $(1); for pid in $$pids; do \
	  if wait $$pid; then verdict=passed; else verdict=FAILED; status=1; fi; \
	  echo "===== $$1: $$verdict"; cat $(CI_DIR)/$$1.log; shift; \
	done; exit $$status
endef
.PHONY: ci ci-sources ci-flow ci-routing ci-layout ci-proofs ci-models
ci:
	$(call side_by_side,ci-sources ci-flow)
	$(call side_by_side,ci-routing ci-layout ci-proofs ci-models)
ci-sources:
	$(MAKE) signoff-sources SIGNOFF_SOURCE_JOBS=4
	$(MAKE) fourstate test-fourstate
	$(MAKE) bench
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan test-check-floorplan test-pins
	$(MAKE) check-slack test-check-slack
	$(MAKE) signoff-early
	$(MAKE) final $(FINAL_DIR)/spurrite_cfa.spef
	$(MAKE) check-keepout test-check-keepout
ci-routing:
	signoff run $(SIGNOFF_CONFIG) --only routing --out $(BUILD)/signoff/routing -j 2
ci-layout:
	$(MAKE) signoff-layout SIGNOFF_LAYOUT_CHECKS=$(subst routing$(COMMA),,$(SIGNOFF_LAYOUT_CHECKS))
ci-proofs:
	$(MAKE) scan-shift NETLIST=$(FINAL_DIR)/spurrite_cfa.v
	$(MAKE) test-scan-shift
	$(MAKE) equiv-layout NETLIST=$(FINAL_DIR)/spurrite_cfa.v
	$(MAKE) test-equiv test-equiv-listed
ci-models:
	$(MAKE) clock-gates test-clock-gates gating-report test-gating-pending
	$(MAKE) clear-paths test-clear-paths
	$(MAKE) model-check test-model-check
	$(MAKE) handoff-views check-abstract test-check-abstract test-check-sdc-view
	$(MAKE) seam-check test-seam-check
	$(MAKE) check-spares test-check-spares

# Layout pictures of the placed and the final design, committed under doc/images
picture: $(PLACE_DIR)/place.def
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=doc/images/placed.png klayout -zz -r flow/picture.py
picture-final: $(FINAL_DIR)/spurrite_cfa.def
	PICTURE_DEF=$(FINAL_DIR)/spurrite_cfa.def PICTURE_PNG=doc/images/final.png PICTURE_ROUTED=1 klayout -zz -r flow/picture.py

# Clock trees, then setup and hold repaired with propagated clocks
.PHONY: cts clock-report
$(eval $(call stamp,cts,flow/cts.tcl flow/regions.tcl flow/spare_leaves.tcl flow/clock_trunk.tcl flow/clock_balance.tcl tools/layout_options.tcl $(FLOW_COMMON)))
cts: $(CTS_DIR)/cts.def
$(CTS_DIR)/cts.def: $(PLACE_DIR)/place.def $(STAMP_DIR)/cts.sum
	@mkdir -p $(CTS_DIR)
	FLOW_IN=$(PLACE_DIR) FLOW_OUT=$(CTS_DIR) $(LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || (tail -20 $(CTS_DIR)/cts.log && false)
	@grep -E "^cts:" $(CTS_DIR)/cts.log

# Insertion delay and skew of both trees at the slow and the fast corner
clock-report: $(CTS_DIR)/cts.def
	@status=0; for corner in slow fast; do \
	  FLOW_IN=$(CTS_DIR) FLOW_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > $(CTS_DIR)/clock_$$corner.log 2>&1; \
	  grep -E "^clock report:|Error" $(CTS_DIR)/clock_$$corner.log; \
	  grep -q "^clock report: $$corner pass" $(CTS_DIR)/clock_$$corner.log || status=1; \
	done; exit $$status

# The same report on the final layout's extracted wires
.PHONY: clock-report-final
clock-report-final: $(FINAL_DIR)/spurrite_cfa.spef
	@status=0; for corner in slow fast; do \
	  rc=$$(test $$corner = slow && echo max || echo min); \
	  FLOW_DEF=$(FINAL_DIR)/spurrite_cfa.def FLOW_SPEF=$(FINAL_DIR)/spurrite_cfa_$$rc.spef FLOW_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > $(FINAL_DIR)/clock_$$corner.log 2>&1; \
	  grep -E "^clock report:|Error" $(FINAL_DIR)/clock_$$corner.log; \
	  grep -q "^clock report: $$corner pass" $(FINAL_DIR)/clock_$$corner.log || status=1; \
	done; exit $$status

# Antenna guards, global route, timing repair, fill and detailed route
.PHONY: route final gds picture-final
$(eval $(call stamp,route,flow/route.tcl flow/regions.tcl $(FLOW_COMMON)))
route: $(ROUTE_DIR)/route.def
$(ROUTE_DIR)/route.def: $(CTS_DIR)/cts.def $(STAMP_DIR)/route.sum
	@mkdir -p $(ROUTE_DIR)
	FLOW_IN=$(CTS_DIR) FLOW_OUT=$(ROUTE_DIR) $(LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || (tail -20 $(ROUTE_DIR)/route.log && false)
	@grep -E "^route:" $(ROUTE_DIR)/route.log

# Repair on extracted wires, with the changed nets routed in place, in two passes
# Each pass repairs slew, hold and setup in the main mode at both corners and hold in shift mode. Each later
# pass repairs what the last one's routes cost. Passes took 51 minutes each on release 1.3's first whole run, and
# release 1.1's fourth pass gained nothing.
ECO_PASSES := 1 2
.PHONY: eco
$(eval $(call stamp,eco,flow/eco.tcl flow/regions.tcl flow/extract.tcl flow/route_changes.tcl flow/route_rounds.tcl flow/clock_trim.tcl flow/clock_balance.tcl $(FLOW_COMMON)))
eco: $(ECO_DIR)/route.def
$(ECO_DIR)/route.def: $(ROUTE_DIR)/route.def $(STAMP_DIR)/eco.sum $(STAMP_DIR)/route.sum
	@mkdir -p $(ECO_DIR)
	@from=$(ROUTE_DIR); for pass in $(ECO_PASSES); do \
	  out=$(ECO_DIR)/pass$$pass; mkdir -p $$out; echo "eco: pass $$pass from $$from"; \
	  FLOW_DEF=$$from/route.def FLOW_SPEF=$$from/route.spef $(OPENROAD) flow/extract.tcl > $$out/extract.log 2>&1 \
	    || { tail -20 $$out/extract.log; exit 1; }; \
	  FLOW_IN=$$from FLOW_OUT=$$out $(LAYOUT) flow/eco.tcl > $$out/eco.log 2>&1 || { tail -20 $$out/eco.log; exit 1; }; \
	  FLOW_IN=$$from FLOW_OUT=$$out FLOW_MODE=shift FLOW_DB=$$out/repaired.odb FLOW_SAVE=$$out/route.odb \
	    $(LAYOUT) flow/eco.tcl > $$out/eco_shift.log 2>&1 || { tail -20 $$out/eco_shift.log; exit 1; }; \
	  grep -h -E "^eco:" $$out/eco.log $$out/eco_shift.log; \
	  from=$$out; \
	done; \
	cp $$from/route.odb $(ECO_DIR)/route.odb && cp $$from/route.def $(ECO_DIR)/route.def

# Last fixes on the routed design: size and buffer on the failing paths, then route only the changed nets
.PHONY: fix
$(eval $(call stamp,fix,flow/eco_fix.tcl flow/regions.tcl flow/extract.tcl flow/route_rounds.tcl flow/route_changes.tcl $(FLOW_COMMON)))
fix: $(FIX_DIR)/route.def
$(FIX_DIR)/route.def: $(ECO_DIR)/route.def $(STAMP_DIR)/fix.sum
	@mkdir -p $(FIX_DIR)
	FLOW_DEF=$(ECO_DIR)/route.def FLOW_SPEF=$(FIX_DIR)/route.spef $(OPENROAD) flow/extract.tcl > $(FIX_DIR)/extract.log 2>&1 \
	  || (tail -20 $(FIX_DIR)/extract.log && false)
	FLOW_DB=$(ECO_DIR)/route.odb FLOW_IN=$(FIX_DIR) FLOW_OUT=$(FIX_DIR) $(LAYOUT) flow/eco_fix.tcl > $(FIX_DIR)/fix.log 2>&1 \
	  || (tail -20 $(FIX_DIR)/fix.log && false)
	@grep -E "^eco fix:" $(FIX_DIR)/fix.log

# Worst setup path of each class ahead of the last fixes, with a picture of where its cells sit
.PHONY: path-classes
path-classes: $(FIX_DIR)/route.def
	FLOW_DEF=$(ECO_DIR)/route.def FLOW_SPEF=$(FIX_DIR)/route_max.spef FLOW_OUT=$(FIX_DIR)/classes $(OPENROAD) flow/path_classes.tcl \
	  > $(FIX_DIR)/classes.log 2>&1 || (tail -20 $(FIX_DIR)/classes.log && false)
	@grep -E "^path class:" $(FIX_DIR)/classes.log
	cat $(addprefix $(FIX_DIR)/classes/class_,$(addsuffix .rpt,rotation sine sram_read any)) > $(FIX_DIR)/classes/classes.rpt
	PICTURE_DEF=$(ECO_DIR)/route.def PICTURE_PATHS=$(FIX_DIR)/classes/classes.rpt PICTURE_PNG=$(FIX_DIR)/classes/classes.png \
	  klayout -zz -r flow/path_picture.py

# Views that sign-off reads: DEF, database, netlist and the merged GDS
$(eval $(call stamp,final,flow/final.tcl flow/gds_merge.py $(FLOW_COMMON)))
final: $(FINAL_DIR)/spurrite_cfa.gds
# A make that checks the ECO's layout sets ECO_VIEWS and must never build that layout from this flow.
ifndef ECO_VIEWS
$(FINAL_DIR)/spurrite_cfa.def: $(FIX_DIR)/route.def $(STAMP_DIR)/final.sum
	@mkdir -p $(FINAL_DIR)
	FLOW_IN=$(FIX_DIR) FLOW_OUT=$(FINAL_DIR) $(LAYOUT) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || (tail -20 $(FINAL_DIR)/final.log && false)
	@grep -E "^final:" $(FINAL_DIR)/final.log
endif
$(FINAL_DIR)/spurrite_cfa.gds: $(FINAL_DIR)/spurrite_cfa.def
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FINAL_DIR)/spurrite_cfa.def -rd gds_file=$@ > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log && false)
	@grep -E "^gds merge:" $(FINAL_DIR)/gds.log
gds: $(FINAL_DIR)/spurrite_cfa.gds

# Flops behind a clock gate, at least 85% of the clock pins, and no gate behind another
.PHONY: clock-gates test-clock-gates
clock-gates: $(FINAL_DIR)/spurrite_cfa.def
	@FLOW_DEF=$< $(OPENROAD) flow/clock_gates.tcl > $(FINAL_DIR)/clock_gates.log 2>&1 || (grep -E "^clock gates:" $(FINAL_DIR)/clock_gates.log; tail -5 $(FINAL_DIR)/clock_gates.log; false)
	@grep -E "^clock gates:" $(FINAL_DIR)/clock_gates.log

# The check must fail on a layout with one gate clocked through another
test-clock-gates: $(FINAL_DIR)/spurrite_cfa.def
	@mkdir -p $(BUILD)/clock_gates_bad
	@FLOW_DEF=$< BAD_DEF=$(BUILD)/clock_gates_bad/series.def $(OPENROAD) tests/cases/clock_gates_series.tcl > $(BUILD)/clock_gates_bad/case.log 2>&1 || (tail -5 $(BUILD)/clock_gates_bad/case.log && false)
	@if FLOW_DEF=$(BUILD)/clock_gates_bad/series.def $(OPENROAD) flow/clock_gates.tcl > $(BUILD)/clock_gates_bad/check.log 2>&1; then \
	  echo "test-clock-gates: FAIL the check passed two gates in series"; exit 1; \
	elif grep -q "FAIL 1 gates clocked through another gate" $(BUILD)/clock_gates_bad/check.log; then \
	  grep "FAIL" $(BUILD)/clock_gates_bad/check.log; echo "test-clock-gates: PASS the check caught the gate in series"; \
	else tail -5 $(BUILD)/clock_gates_bad/check.log; echo "test-clock-gates: FAIL the check stopped for another reason"; exit 1; fi

# Nothing but the die's outline may reach into the north-east keep-out of the GDS, on any layer
.PHONY: check-keepout test-check-keepout
check-keepout: $(FINAL_DIR)/spurrite_cfa.gds
	KEEPOUT_GDS=$< klayout -zz -r flow/keepout_check.py

# The check must fail on a GDS with one NWell shape inside the keep-out
test-check-keepout:
	@mkdir -p $(BUILD)/keepout_bad
	@KEEPOUT_GDS=$(BUILD)/keepout_bad/nwell.gds klayout -zz -r tests/cases/keepout_nwell.py
	@if KEEPOUT_GDS=$(BUILD)/keepout_bad/nwell.gds klayout -zz -r flow/keepout_check.py > $(BUILD)/keepout_bad/check.log; then \
	  echo "test-check-keepout: FAIL the check passed an NWell shape in the keep-out"; exit 1; \
	else grep FAIL $(BUILD)/keepout_bad/check.log; echo "test-check-keepout: PASS the check caught the NWell shape"; fi

# Timing of the final layout at both corners, on its extracted wires
.PHONY: final-timing
$(FINAL_DIR)/spurrite_cfa.spef: $(FINAL_DIR)/spurrite_cfa.def flow/extract.tcl
	FLOW_DEF=$< FLOW_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 || (tail -20 $(FINAL_DIR)/extract.log && false)
	@grep -E "^extract:" $(FINAL_DIR)/extract.log
final-timing: $(FINAL_DIR)/spurrite_cfa.spef flow/route_timing.tcl flow/timing_groups.tcl
	@for corner in slow fast; do \
	  rc=$$(test $$corner = slow && echo max || echo min); \
	  FLOW_DB=$(FINAL_DIR)/spurrite_cfa.odb FLOW_SPEF=$(FINAL_DIR)/spurrite_cfa_$$rc.spef FLOW_OUT=$(FINAL_DIR) FLOW_CORNER=$$corner \
	    $(LAYOUT) flow/route_timing.tcl > $(FINAL_DIR)/timing_$$corner.log 2>&1 || (tail -20 $(FINAL_DIR)/timing_$$corner.log && false) || exit 1; \
	  grep -E "^route timing:" $(FINAL_DIR)/timing_$$corner.log; \
	done

# IR feed points where the chip's TopMetal2 straps are assumed to cross the macro's TopMetal1 pins
STRAP_PITCH := 150
.PHONY: power-sources signoff-layout signoff
power-sources: $(FINAL_DIR)/spurrite_cfa.def
	python3 flow/power_sources.py $< $(STRAP_PITCH) signoff/power_sources.toml

# Sign-off groups on the routed layout that CI runs: constraints, macros, supplies, routing and slack
SIGNOFF_LAYOUT_CHECKS ?= sdc,constrained,exceptions,placement,macros,grid,routing,antenna,parasitics,slack
signoff-layout: $(FINAL_DIR)/spurrite_cfa.def
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout -j 4

# Whole sign-off run from the sources to the GDS, with the project's own scripts beside it; outside CI
# The run writes its figures to runs/signoff.csv, which later runs and the release compare against.
SIGNOFF_RECORD ?= --record
SIGNOFF_SCRIPTS := check-keepout clock-gates test-clock-gates gating-report test-gating-report test-gating-pending clear-paths test-clear-paths repair-buffers test-repair-buffers \
  gating-estimate test-gating-estimate test-gating-margin model-check test-model-check handoff-views check-abstract test-check-abstract \
  test-check-sdc-view seam-check test-seam-check check-floorplan test-check-floorplan check-spares test-check-spares test-equiv-listed
.PHONY: signoff-whole signoff-scripts
# The released views that [[rebuilt]] compares are built ahead of the run.
signoff: $(FINAL_DIR)/spurrite_cfa.gds $(FINAL_DIR)/spurrite_cfa.spef $(BUILD)/handoff/spurrite_cfa.lef \
  $(BUILD)/models/spurrite_cfa_slow_1p08V_125C.lib $(BUILD)/models/spurrite_cfa_fast_1p32V_m40C.lib \
  $(BUILD)/handoff/spurrite_cfa_pins.def $(BUILD)/handoff/spurrite_cfa_spares.txt
	$(call side_by_side,signoff-whole signoff-scripts)
signoff-whole:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full -j 4
signoff-scripts:
	@status=0; for target in clock-report-final fourstate "scan-shift NETLIST=$(FINAL_DIR)/spurrite_cfa.v" \
	  "equiv-layout NETLIST=$(FINAL_DIR)/spurrite_cfa.v" $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: make $$target"; $(MAKE) --no-print-directory $$target || { echo "signoff: FAIL make $$target"; status=1; }; \
	done; exit $$status

include tools/eqcheck.mk
include flow/scan_shift.mk
include flow/models.mk
include flow/handoff.mk
include flow/gating.mk
include flow/clear_paths.mk
include flow/estimate.mk
include flow/buffers.mk
include flow/spares.mk
include eco/eco.mk
