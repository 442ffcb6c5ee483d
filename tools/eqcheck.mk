# Equivalence of the netlists with the RTL

EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_REFERENCE := $(EQCHECK_DIR)/ref/spurrite_cfa.v
EQCHECK_RESYNTH := $(EQCHECK_DIR)/resynth/spurrite_cfa.v
EQCHECK_PLACED := $(EQCHECK_DIR)/place_netlist.v
EQCHECK_THREADS ?= 2
EQCHECK_NETLIST := $(if $(NETLIST),$(NETLIST),$(EQCHECK_PLACED))

.PHONY: equiv-synth equiv-layout test-equiv test-equiv-listed

# Reference from the RTL
$(EQCHECK_REFERENCE): $(STAMP_DIR)/synth.sum tools/eqcheck_ref.sh
	LANES=$(LANES) FILE_LIST=$(FILE_LIST) BUILD_DIR=$(BUILD) tools/eqcheck_ref.sh

# Synthesize once more with stages and hints, which the proofs need. The layout is built from the
# netlist of synth.tcl, so this run must give exactly that netlist.
$(EQCHECK_RESYNTH): $(SYNTH_DIR)/spurrite_cfa.v tools/eqcheck_synth.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	FLOW_THREADS=$(EQCHECK_THREADS) gatesyn tools/eqcheck_synth.tcl $(FILE_LIST) constraints/func.sdc \
	  $$(readlink -f $(@D)) $(LANES) $$(readlink -f $(@D))/stages > $(@D).log 2>&1 || (tail -20 $(@D).log && false)
	@if cmp -s $@ $(SYNTH_DIR)/spurrite_cfa.v; then \
	  echo "eqcheck: synthesis with stages gives the netlist of $(SYNTH_DIR)"; \
	else rm -f $@; echo "eqcheck: FAIL synthesis with stages differs from $(SYNTH_DIR)/spurrite_cfa.v"; exit 1; fi

# Netlist of the placed database
$(EQCHECK_PLACED): $(PLACE_DIR)/place.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	FLOW_DB=$(PLACE_DIR)/place.odb FLOW_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(EQCHECK_DIR)/place_netlist.log 2>&1 \
	  || (tail -20 $(EQCHECK_DIR)/place_netlist.log && false)
	@grep "^netlist:" $(EQCHECK_DIR)/place_netlist.log

# Synthesized netlist against the RTL
equiv-synth: $(EQCHECK_REFERENCE) $(EQCHECK_RESYNTH)
	BUILD_DIR=$(BUILD) tools/eqcheck.sh synth $(SYNTH_DIR)/spurrite_cfa.v

# A netlist written from a layout database against the RTL, the placed one by default
# A proof that ends without an answer (exit 2) fails; it is listed instead when signoff/pending holds an
# "equiv-layout DIGEST reason" row whose DIGEST begins the netlist's SHA-256. A difference (exit 1) or a check
# that did not run always fails.
EQCHECK_PENDING ?= signoff/pending
equiv-layout: $(EQCHECK_REFERENCE) $(EQCHECK_RESYNTH) $(EQCHECK_NETLIST)
	@BUILD_DIR=$(BUILD) tools/eqcheck.sh layout_$(basename $(notdir $(EQCHECK_NETLIST))) $(EQCHECK_NETLIST); status=$$?; \
	if [ $$status -eq 2 ] && tools/equiv_listed.sh $(EQCHECK_PENDING) $(EQCHECK_NETLIST) 2; then \
	  echo "equiv-layout: FAIL no answer, listed in $(EQCHECK_PENDING)"; exit 0; fi; exit $$status

# The pending row must cover only the netlist that it names, and only a proof without an answer
test-equiv-listed: tools/equiv_listed.sh
	@mkdir -p $(EQCHECK_DIR)/listed
	@printf 'module listed_case;\nendmodule\n' > $(EQCHECK_DIR)/listed/netlist.v
	@digest=$$(sha256sum $(EQCHECK_DIR)/listed/netlist.v | cut -c1-16); \
	  printf 'equiv-layout  %s test row\n' $$digest > $(EQCHECK_DIR)/listed/pending; \
	  printf 'equiv-layout  0123456789abcdef test row\n' > $(EQCHECK_DIR)/listed/pending_other
	@tools/equiv_listed.sh $(EQCHECK_DIR)/listed/pending $(EQCHECK_DIR)/listed/netlist.v 2 \
	  || { echo "test-equiv-listed: FAIL the named netlist was not covered"; exit 1; }
	@if tools/equiv_listed.sh $(EQCHECK_DIR)/listed/pending_other $(EQCHECK_DIR)/listed/netlist.v 2; then \
	  echo "test-equiv-listed: FAIL a row naming another netlist covered this one"; exit 1; fi
	@if tools/equiv_listed.sh $(EQCHECK_DIR)/listed/pending $(EQCHECK_DIR)/listed/netlist.v 1; then \
	  echo "test-equiv-listed: FAIL the row covered a difference"; exit 1; fi
	@echo "test-equiv-listed: PASS the row covers its own netlist's undecided proof, and not another netlist or a difference"

# The check must find one AND gate turned into an OR
test-equiv: $(EQCHECK_REFERENCE) $(EQCHECK_RESYNTH)
	@mkdir -p $(EQCHECK_DIR)/broken
	tclsh tools/break_gate.tcl $(SYNTH_DIR)/spurrite_cfa.v $(EQCHECK_DIR)/broken/spurrite_cfa.v
	@BUILD_DIR=$(BUILD) tools/eqcheck.sh broken $(EQCHECK_DIR)/broken/spurrite_cfa.v; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(EQCHECK_DIR)/proof_broken/eqcheck.out; then \
	  echo "test-equiv: PASS the check found the broken gate"; \
	else echo "test-equiv: FAIL the broken netlist gave exit $$status without a difference"; exit 1; fi
