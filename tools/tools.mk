# Tool commands

# Pin the thread counts so that runs repeat
THREADS := 4
LAYOUT_THREADS := 8
SLICES ?= 3

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Run an OpenROAD-style script: $(1) script, $(2) log
layout = $(PLACE_ROUTE) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(2) $(1)

# Run a four-state simulation: $(1) file list, $(2) top, $(3) more words
four_state_sim = $(SIMULATOR) sim --threads $(THREADS) --error-exit 1 -f $(1) --top $(2) $(3)

# Write delay-free models of library cells: $(1) Liberty files, $(2) output
cell_models = $(SYNTHESIS) models $(addprefix --lib ,$(1)) -o $(2)

# Build a two-state simulation: $(1) files, $(2) top, $(3) build folder
two_state_build = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module $(2) -Mdir $(3) $(1)

# Run a two-state simulation from a random start: $(1) build folder, $(2) top, $(3) seed, $(4) plusargs
two_state_run = $(1)/V$(2) +verilator+rand+reset+2 +verilator+seed+$(3) $(4)

# Run an equivalence job from its own folder: $(1) job file
equiv_check = cd $(dir $(1)) && $(EQUIVALENCE) --config $(notdir $(1))

# Synthesis

# The RTL folder and the output folder default to the base design; the
# functional ECO passes its patched copy and its own build folder.
RTL_DIR ?= rtl
SYNTH_DIR ?= build/tlas
SYNTH_SETTINGS := $(SYNTH_DIR)/synth_settings.txt

# Rebuild when the slice count changes
$(SYNTH_SETTINGS): tools-settings
	@mkdir -p "$$(readlink -m $(SYNTH_DIR))"
	@echo "SLICES=$(SLICES) RTL=$(RTL_DIR)" | cmp -s - $@ || echo "SLICES=$(SLICES) RTL=$(RTL_DIR)" > $@

.PHONY: tools-settings
tools-settings:

$(SYNTH_DIR)/synth.v: $(wildcard $(RTL_DIR)/*.sv) tools/synth.tcl $(wildcard constraints/*.sdc) $(SYNTH_SETTINGS)
	@echo "synthesis: SLICES=$(SLICES) from $(RTL_DIR), $(THREADS) threads, log $(SYNTH_DIR)/synth.log"
	THREADS=$(THREADS) SLICES=$(SLICES) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL=$(RTL_DIR) $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -n 40 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(synthesis|Note: \[FLOW-04[0-2]\])" $(SYNTH_DIR)/synth.log
	cp constraints/tlas_func.sdc $(SYNTH_DIR)/synth.sdc

# Equivalence
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.

EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v
EQUIV_BUDGET ?= 3600
EQUIV_DIR := $(shell readlink -m $(SYNTH_DIR))/equiv

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	tools/eqcheck/reference.sh $(EQUIV_DIR)/in/ref.v $$(sed -n 's/^slices //p' $(SYNTH_DIR)/synth_counts.txt) $(SYNTH_DIR)/synth_libs.txt $(RTL_DIR)
	tools/eqcheck/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v tlas scan_out
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/synth_libs.txt | paste -sd, -)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	start=$$(date +%s); ($(call equiv_check,$(EQUIV_DIR)/job.yaml)) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	  grep -E "Verdict|error" $(EQUIV_DIR)/run.log | tail -n 5; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
