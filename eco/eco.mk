# Release 1.2: saturation report, a functional ECO on release 1.1's routed database

ECO12_DIR := $(BUILD)/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCH := eco/saturation_report.patch
ECO12_COPY := Makefile design.json tools flow constraints rtl model tb tests signoff

.PHONY: eco-sources eco-synth eco-equiv-synth eco-bench

# Patched copy of the sources, with release 1.1's synthesis script and settings. The copy is written
# aside and synced by content, so that the copy's own stamps rerun only what the patch changed.
eco-sources:
	@rm -rf $(ECO12_DIR)/next && mkdir -p $(ECO12_DIR)/next $(ECO12_SRC)
	@cp -r $(ECO12_COPY) $(ECO12_DIR)/next/
	@patch -p1 -s -d $(ECO12_DIR)/next < $(ECO12_PATCH) || (echo "eco sources: FAIL the patch does not apply" && false)
	@grep -v '^#' eco/gating_except.txt >> $(ECO12_DIR)/next/tools/gating_except.txt
	@rsync -rc --delete --exclude /build $(ECO12_DIR)/next/ $(ECO12_SRC)/
	@rm -rf $(ECO12_DIR)/next
	@echo "eco sources: $(ECO12_PATCH) applied to a copy in $(ECO12_SRC)"

# Reference netlist of the patched RTL, and its proof against that RTL
eco-synth: eco-sources
	$(MAKE) -C $(ECO12_SRC) synth
eco-equiv-synth: eco-sources
	$(MAKE) -C $(ECO12_SRC) equiv-synth

# Testbench of the patched copy, every run
eco-bench: eco-sources
	$(MAKE) -C $(ECO12_SRC) bench
