# Release 1.2: saturation report, a functional ECO on release 1.1's routed database

ECO12_DIR := $(BUILD)/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCH := eco/saturation_report.patch
ECO12_COPY := Makefile design.json eco tools flow constraints rtl model tb tests signoff

.PHONY: eco-sources eco-synth eco-equiv-synth eco-bench

# Patched copy of the sources, with release 1.1's synthesis script and settings. The copy is written
# aside and synced by content, so that the copy's own stamps rerun only what the patch changed.
eco-sources:
	@next=$(ECO12_DIR)/next.$$$$; rm -rf $$next && mkdir -p $$next $(ECO12_SRC) && \
	cp -r $(ECO12_COPY) $$next/ && \
	{ patch -p1 -s -d $$next < $(ECO12_PATCH) || { echo "eco sources: FAIL the patch does not apply"; rm -rf $$next; exit 1; }; } && \
	grep -v '^#' eco/gating_except.txt >> $$next/tools/gating_except.txt && \
	rsync -rc --delete --exclude /build $$next/ $(ECO12_SRC)/ && rm -rf $$next
	@echo "eco sources: $(ECO12_PATCH) applied to a copy in $(ECO12_SRC)"

# Reference netlist of the patched RTL, and its proof against that RTL
eco-synth: eco-sources
	$(MAKE) -C $(ECO12_SRC) synth
eco-equiv-synth: eco-sources
	$(MAKE) -C $(ECO12_SRC) equiv-synth

# Testbench of the patched copy, every run
eco-bench: eco-sources
	$(MAKE) -C $(ECO12_SRC) bench

# Layout of the ECO, stage by stage from release 1.1's final database
ECO12_REFERENCE := $(ECO12_SRC)/build/synth/spurrite_cfa.v
ECO12_PASSES := 1 2
ECO12_FINAL := $(ECO12_DIR)/final
ECO12_TOUCHED := $(ECO12_DIR)/copy/touched_nets.txt:$(ECO12_DIR)/clock/touched_nets.txt
.PHONY: eco-reference eco-layout eco-timing

# The reference netlist is remade only when the patched copy's content changes. The layout's files are made
# in a second make, so that none of them waits on a phony target.
eco-reference: eco-sources
	@$(MAKE) --no-print-directory -C $(ECO12_SRC) synth

$(eval $(call stamp,eco12_cones,eco/cones.py eco/changed_registers.txt eco/rectify.txt))
$(ECO12_DIR)/cones/cones.tcl: $(ECO12_REFERENCE) $(FINAL_DIR)/spurrite_cfa.def $(STAMP_DIR)/eco12_cones.sum
	@mkdir -p $(@D)
	python3 eco/cones.py $(ECO12_REFERENCE) $(FINAL_DIR)/spurrite_cfa.v eco/changed_registers.txt \
	  $$(echo 'source flow/settings.tcl; puts $$slow_lib' | tclsh) $$(tclsh flow/lef_list.tcl) --tcl $@ --report $(@D)/estimate.txt --rectify eco/rectify.txt > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log && false)
	@grep "^cones:" $(@D)/cones.log | tail -1

$(eval $(call stamp,eco12_copy,eco/copy_cones.tcl $(FLOW_COMMON)))
$(ECO12_DIR)/copy/copy.odb: $(ECO12_DIR)/cones/cones.tcl $(STAMP_DIR)/eco12_copy.sum
	@mkdir -p $(@D)
	ECO_START=$(FINAL_DIR)/spurrite_cfa.odb ECO_CONES=$< FLOW_OUT=$(@D) $(LAYOUT) eco/copy_cones.tcl > $(@D)/copy.log 2>&1 \
	  || (tail -20 $(@D)/copy.log && false)
	@grep "^eco copy:" $(@D)/copy.log

$(eval $(call stamp,eco12_place,eco/place_cells.tcl eco/start_cells.tcl eco/clock_tree.tcl eco/clock_leaves.tcl $(FLOW_COMMON)))
$(ECO12_DIR)/place/place.odb: $(ECO12_DIR)/copy/copy.odb $(STAMP_DIR)/eco12_place.sum
	@mkdir -p $(@D)
	ECO_START_CELLS=$(ECO12_DIR)/copy/start_cells.txt FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LAYOUT) eco/place_cells.tcl \
	  > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log && false)
	@grep "^eco place:" $(@D)/place.log

$(eval $(call stamp,eco12_clock,eco/clock_scan.tcl eco/clock_tree.tcl eco/clock_leaves.tcl $(FLOW_COMMON)))
$(ECO12_DIR)/clock/clock.odb: $(ECO12_DIR)/place/place.odb $(STAMP_DIR)/eco12_clock.sum
	@mkdir -p $(@D)
	FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LAYOUT) eco/clock_scan.tcl > $(@D)/clock.log 2>&1 || (tail -20 $(@D)/clock.log && false)
	@grep "^eco clock and scan:" $(@D)/clock.log

$(eval $(call stamp,eco12_route,eco/route_eco.tcl eco/start_cells.tcl eco/route_held.tcl eco/route_scratch.tcl flow/route_changes.tcl $(FLOW_COMMON)))
$(ECO12_DIR)/route/route.def: $(ECO12_DIR)/clock/clock.odb $(STAMP_DIR)/eco12_route.sum
	@mkdir -p $(@D)
	ECO_START_CELLS=$(ECO12_DIR)/copy/start_cells.txt ECO_TOUCHED=$(ECO12_TOUCHED) FLOW_IN=$(<D) FLOW_OUT=$(@D) ECO_ROUTER='$(LAYOUT)' \
	  $(LAYOUT) eco/route_eco.tcl > $(@D)/route.log 2>&1 \
	  || (tail -20 $(@D)/route.log && false)
	@grep "^eco route:" $(@D)/route.log

# Repair passes on extracted wires, the main mode at both corners and then hold in shift mode, each routing
# only what it changed
$(eval $(call stamp,eco12_repair,eco/repair_pass.tcl eco/start_cells.tcl eco/route_held.tcl eco/route_scratch.tcl flow/extract.tcl flow/route_changes.tcl $(FLOW_COMMON)))
$(ECO12_DIR)/repair/route.def: $(ECO12_DIR)/route/route.def $(STAMP_DIR)/eco12_repair.sum
	@mkdir -p $(@D)
	@from=$(ECO12_DIR)/route; for pass in $(ECO12_PASSES); do \
	  out=$(@D)/pass$$pass; mkdir -p $$out; echo "eco repair: pass $$pass from $$from"; \
	  FLOW_DEF=$$from/route.def FLOW_SPEF=$$from/route.spef $(OPENROAD) flow/extract.tcl > $$out/extract.log 2>&1 \
	    || { tail -20 $$out/extract.log; exit 1; }; \
	  for mode in func shift; do \
	    db=$$(test $$mode = func && echo $$from/route.odb || echo $$out/repaired.odb); \
	    save=$$(test $$mode = func && echo $$out/repaired.odb || echo $$out/route.odb); \
	    ECO_START_CELLS=$(ECO12_DIR)/copy/start_cells.txt ECO_TOUCHED=$(ECO12_TOUCHED) FLOW_IN=$$from FLOW_OUT=$$out ECO_ROUTER='$(LAYOUT)' \
	      FLOW_MODE=$$mode FLOW_DB=$$db FLOW_SAVE=$$save $(LAYOUT) eco/repair_pass.tcl > $$out/repair_$$mode.log 2>&1 \
	      || { tail -20 $$out/repair_$$mode.log; exit 1; }; \
	    grep -h -E "^eco repair:" $$out/repair_$$mode.log; \
	  done; \
	  from=$$out; \
	done; \
	cp $$from/route.odb $(@D)/route.odb && cp $$from/route.def $(@D)/route.def

# Views that sign-off reads, by the flow's own final stage and GDS merge
$(ECO12_FINAL)/spurrite_cfa.def: $(ECO12_DIR)/repair/route.def $(STAMP_DIR)/final.sum
	@mkdir -p $(@D)
	FLOW_IN=$(ECO12_DIR)/repair FLOW_OUT=$(@D) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log && false)
	@grep -E "^final:" $(@D)/final.log
$(ECO12_FINAL)/spurrite_cfa.gds: $(ECO12_FINAL)/spurrite_cfa.def
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log && false)
	@grep -E "^gds merge:" $(@D)/gds.log
$(ECO12_FINAL)/spurrite_cfa.spef: $(ECO12_FINAL)/spurrite_cfa.def flow/extract.tcl
	FLOW_DEF=$< FLOW_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log && false)
	@grep -E "^extract:" $(@D)/extract.log
eco-layout: eco-reference
	@$(MAKE) --no-print-directory $(ECO12_FINAL)/spurrite_cfa.gds $(ECO12_FINAL)/spurrite_cfa.spef

# Timing of the ECO's layout at both corners
eco-timing: eco-layout
	@for corner in slow fast; do \
	  rc=$$(test $$corner = slow && echo max || echo min); \
	  FLOW_DB=$(ECO12_FINAL)/spurrite_cfa.odb FLOW_SPEF=$(ECO12_FINAL)/spurrite_cfa_$$rc.spef FLOW_OUT=$(ECO12_FINAL) \
	    FLOW_CORNER=$$corner $(LAYOUT) flow/route_timing.tcl > $(ECO12_FINAL)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(ECO12_FINAL)/timing_$$corner.log; exit 1; }; \
	  grep -E "^route timing:" $(ECO12_FINAL)/timing_$$corner.log; \
	done

# The project's scripts on the ECO's layout: the release's own targets, run with the ECO's folders
# Equivalence and the four-state check run in the patched copy, against the patched RTL.
ECO12_VIEWS := ECO_VIEWS=1 FINAL_DIR=$(ECO12_FINAL) HANDOFF_DIR=$(ECO12_DIR)/handoff HANDOFF_WORK=$(ECO12_DIR)/handoff_work \
  MODEL_DIR=$(ECO12_DIR)/models GATING_DIR=$(ECO12_DIR)/gating BUFFERS_DIR=$(ECO12_DIR)/buffers \
  SCAN_SHIFT_DIR=$(ECO12_DIR)/scanshift SEAM_LEF=$(ECO12_DIR)/handoff/spurrite_cfa.lef
ECO12_SCRIPTS := clock-report-final "scan-shift NETLIST=$(ECO12_FINAL)/spurrite_cfa.v" check-keepout clock-gates \
  gating-report repair-buffers model-check handoff-views check-abstract seam-check
.PHONY: eco-scripts eco-handoff eco-equiv-layout eco-fourstate handoff

# Hand-off views of both releases: release 1.1's from the flow, release 1.2's from the ECO
handoff: handoff-views eco-handoff
eco-handoff: eco-layout
	@$(MAKE) --no-print-directory $(ECO12_VIEWS) handoff-views
eco-equiv-layout:
	@$(MAKE) --no-print-directory -C $(ECO12_SRC) equiv-layout NETLIST=$(abspath $(ECO12_FINAL))/spurrite_cfa.v
eco-fourstate:
	@$(MAKE) --no-print-directory -C $(ECO12_SRC) fourstate
eco-scripts: eco-layout
	@status=0; for target in $(ECO12_SCRIPTS); do \
	  echo "eco: make $$target"; $(MAKE) --no-print-directory $(ECO12_VIEWS) $$target || { echo "eco: FAIL make $$target"; status=1; }; \
	done; \
	for target in eco-fourstate eco-equiv-layout test-rectify; do \
	  echo "eco: make $$target"; $(MAKE) --no-print-directory $$target || { echo "eco: FAIL make $$target"; status=1; }; \
	done; exit $$status

# Whole sign-off of the ECO's layout with the scripts beside it, after release 1.1's; outside CI
ECO12_CONFIG := signoff/spurrite_cfa_eco.toml
.PHONY: signoff-eco signoff-eco-whole ci-eco
signoff-eco: eco-handoff
	$(call side_by_side,signoff-eco-whole eco-scripts)
signoff-eco-whole:
	signoff run $(ECO12_CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/eco_full -j 4

# In CI: the patch, the reference and its proof, and the ECO configuration's source checks
ci-eco:
	$(MAKE) eco-reference
	signoff run $(ECO12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_sources -j 2
	$(MAKE) eco-equiv-synth

# The rectification's own check must refuse a patch with one report bit swapped
.PHONY: test-rectify
test-rectify: eco-reference
	@mkdir -p $(ECO12_DIR)/test_rectify
	@if python3 eco/cones.py $(ECO12_REFERENCE) $(FINAL_DIR)/spurrite_cfa.v eco/changed_registers.txt \
	  $$(echo 'source flow/settings.tcl; puts $$slow_lib' | tclsh) $$(tclsh flow/lef_list.tcl) \
	  --tcl $(ECO12_DIR)/test_rectify/cones.tcl --report $(ECO12_DIR)/test_rectify/estimate.txt \
	  --rectify tests/cases/rectify_swapped_bit.txt > $(ECO12_DIR)/test_rectify/cones.log 2>&1; then \
	  echo "test-rectify: FAIL the check passed a patch with a swapped bit"; exit 1; \
	elif grep -q "FAIL the rectified data of u_axi.read_data\[0\]" $(ECO12_DIR)/test_rectify/cones.log; then \
	  grep FAIL $(ECO12_DIR)/test_rectify/cones.log; echo "test-rectify: PASS the check refused the swapped bit"; \
	else \
	  tail -3 $(ECO12_DIR)/test_rectify/cones.log; echo "test-rectify: FAIL the check stopped for another reason"; exit 1; \
	fi

# Layout picture of release 1.2's units for the README, with the cells that the ECO added drawn apart
.PHONY: eco-picture
eco-picture: $(ECO12_FINAL)/spurrite_cfa.def
	awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && $$3 !~ /^sg13g2_fill/ {print $$2}' \
	  $(FINAL_DIR)/spurrite_cfa.def | sort > $(ECO12_DIR)/start_components.txt
	awk '/^COMPONENTS/{c=1;next} /^END COMPONENTS/{c=0} c && $$1=="-" && $$3 !~ /^sg13g2_fill/ {print $$2}' \
	  $(ECO12_FINAL)/spurrite_cfa.def | sort | comm -13 $(ECO12_DIR)/start_components.txt - | tr -d '\\' \
	  > $(ECO12_DIR)/added_cells.txt
	@echo "eco picture: $$(wc -l < $(ECO12_DIR)/added_cells.txt) cells added"
	PICTURE_DEF=$(ECO12_FINAL)/spurrite_cfa.def PICTURE_PNG=doc/images/units_1.2.png PICTURE_ADDED=$(ECO12_DIR)/added_cells.txt \
	  klayout -zz -r flow/picture_units.py
