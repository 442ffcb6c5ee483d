# Metal-only change on the final database

# The change's own script reads ECO_START, wires spare cells, and writes change.odb, changed_cells.txt and
# touched_nets.txt into its FLOW_OUT. A register's clock leaf and reset peer are named in two lists of pairs.
ECO_START ?= $(FINAL_DIR)/spurrite_cfa.odb
ECO_SCRIPT ?=
CHANGE_DIR ?= $(BUILD)/change
ECO_CELLS ?= $(CHANGE_DIR)/change/changed_cells.txt
ECO_CLOCK_LEAVES ?=
ECO_RESET_PEERS ?=
ECO_TOUCHED = $(CHANGE_DIR)/change/touched_nets.txt:$(CHANGE_DIR)/clock/touched_nets.txt
ECO_ENV = ECO_CELLS=$(ECO_CELLS) ECO_CLOCK_LEAVES=$(ECO_CLOCK_LEAVES) ECO_RESET_PEERS=$(ECO_RESET_PEERS)

.PHONY: eco-change eco-place eco-clock eco-route eco-layout eco-net-changes

# The final stage writes the database beside the DEF
$(FINAL_DIR)/spurrite_cfa.odb: $(FINAL_DIR)/spurrite_cfa.def

# The change itself
eco-change: $(CHANGE_DIR)/change/change.odb
$(CHANGE_DIR)/change/change.odb: $(ECO_START) $(ECO_SCRIPT)
	@test -n "$(ECO_SCRIPT)" || { echo "eco change: FAIL no change script given (ECO_SCRIPT)"; exit 1; }
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) FLOW_OUT=$(@D) $(LAYOUT) $(ECO_SCRIPT) > $(@D)/change.log 2>&1 || (tail -20 $(@D)/change.log && false)
	@grep "^eco change:" $(@D)/change.log

# New cells placed on free sites, every start cell locked; nothing moves in a metal-only change
eco-place: $(CHANGE_DIR)/place/place.odb
$(CHANGE_DIR)/place/place.odb: $(CHANGE_DIR)/change/change.odb eco/place_cells.tcl eco/start_cells.tcl eco/clock_tree.tcl eco/clock_leaves.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LAYOUT) eco/place_cells.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log && false)
	@grep "^eco place:" $(@D)/place.log

# Clock leaves, resets and scan links of the change's registers
eco-clock: $(CHANGE_DIR)/clock/clock.odb
$(CHANGE_DIR)/clock/clock.odb: $(CHANGE_DIR)/place/place.odb eco/clock_scan.tcl eco/clock_tree.tcl eco/clock_leaves.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LAYOUT) eco/clock_scan.tcl > $(@D)/clock.log 2>&1 || (tail -20 $(@D)/clock.log && false)
	@grep "^eco clock and scan:" $(@D)/clock.log

# The touched nets routed again with every other wire held
eco-route: $(CHANGE_DIR)/route/route.odb
$(CHANGE_DIR)/route/route.odb: $(CHANGE_DIR)/clock/clock.odb eco/route_eco.tcl eco/route_held.tcl eco/route_scratch.tcl flow/route_changes.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_TOUCHED=$(ECO_TOUCHED) ECO_ROUTER='$(LAYOUT)' FLOW_IN=$(<D) FLOW_OUT=$(@D) \
	  $(LAYOUT) eco/route_eco.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log && false)
	@grep "^eco route:" $(@D)/route.log

# Views that sign-off reads, by the flow's own final stage and GDS merge
eco-layout: $(CHANGE_DIR)/final/spurrite_cfa.gds
$(CHANGE_DIR)/final/spurrite_cfa.def: $(CHANGE_DIR)/route/route.odb flow/final.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log && false)
	@grep -E "^final:" $(@D)/final.log
$(CHANGE_DIR)/final/spurrite_cfa.gds: $(CHANGE_DIR)/final/spurrite_cfa.def
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log && false)
	@grep -E "^gds merge:" $(@D)/gds.log

# Nets that differ between the start and the changed layout
eco-net-changes: $(CHANGE_DIR)/final/spurrite_cfa.def
	python3 eco/net_changes.py $(ECO_START:.odb=.def) $<
