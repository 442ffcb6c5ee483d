# Scan shift simulation

SCAN_SHIFT_DIR := $(BUILD)/scanshift
# Take NETLIST only from the command line or the environment, since another include may default it
SCAN_SHIFT_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(SCAN_SHIFT_DIR)/place.v)
SCAN_SWAP_DIR := $(SCAN_SHIFT_DIR)/swapped

.PHONY: placed-netlist scan-shift test-scan-shift

# Netlist of the placed database, with the stitched chains
placed-netlist: $(SCAN_SHIFT_DIR)/place.v
$(SCAN_SHIFT_DIR)/place.v: $(PLACE_DIR)/place.def flow/write_netlist.tcl
	@mkdir -p $(SCAN_SHIFT_DIR)
	FLOW_DB=$(PLACE_DIR)/place.odb FLOW_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 || (tail -20 $(SCAN_SHIFT_DIR)/netlist.log && false)
	@grep "^netlist:" $(SCAN_SHIFT_DIR)/netlist.log

# Shift every chain of NETLIST, by default the placed one
scan-shift: $(SCAN_SHIFT_NETLIST)
	tools/scan_shift.sh $(SCAN_SHIFT_NETLIST)

# The same run must fail on a copy of the placed netlist with links of chains 2 and 5 swapped
test-scan-shift: $(SCAN_SHIFT_DIR)/place.v
	@mkdir -p $(SCAN_SWAP_DIR)
	@flow/netlist_without_spares.sh $< $(SCAN_SWAP_DIR)/original.v
	@tclsh tb/scan_chains.tcl $(SCAN_SWAP_DIR)/original.v $(SCAN_SWAP_DIR)/original.svh $(SCAN_SWAP_DIR)/original.txt > $(SCAN_SWAP_DIR)/original.log
	@tclsh tb/scan_swap_links.tcl $(SCAN_SWAP_DIR)/original.v $(SCAN_SWAP_DIR)/original.txt $(SCAN_SWAP_DIR)/swapped.v
	@if BUILD_DIR=$(SCAN_SWAP_DIR) tools/scan_shift.sh $(SCAN_SWAP_DIR)/swapped.v; then \
	  echo "test-scan-shift: FAIL the swapped links passed"; exit 1; \
	elif ! grep -q "scan shift: FAIL 2 of 8 chains" $(SCAN_SWAP_DIR)/scan_shift.log || \
	  [ "$$(grep -c -E '^scan shift: chain (2|5) .*FAIL' $(SCAN_SWAP_DIR)/scan_shift.log)" -ne 2 ]; then \
	  echo "test-scan-shift: FAIL the run failed, but not on chains 2 and 5 alone"; exit 1; \
	else echo "test-scan-shift: PASS the check caught the swapped links"; fi
