# Trapani-TLAS build

DESIGN := tlas
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export BUILD_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen

# Tool functions: synthesis, layout, equivalence and simulation
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

export FUNC_SDC ?= constraints/tlas_func.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(sort $(FUNC_SDC) $(wildcard constraints/*.sdc))

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route eco gds picture views check-floorplan clean FORCE

# Content stamps: a stamp is rewritten, and its date moves, only when the file's content changes
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Stamps of stage results wait for the stage that makes them
$(call stamps,$(BUILD)/synth.v): $(BUILD)/synth.v
$(call stamps,$(BUILD)/1_floorplan.odb): $(BUILD)/1_floorplan.odb
$(call stamps,$(BUILD)/2_place.odb): $(BUILD)/2_place.odb
$(call stamps,$(BUILD)/3_cts.odb): $(BUILD)/3_cts.odb
$(call stamps,$(BUILD)/4_route.odb): $(BUILD)/4_route.odb
$(call stamps,$(BUILD)/5_eco.odb): $(BUILD)/5_eco.odb
$(call stamps,$(BUILD)/5_eco.def): $(BUILD)/5_eco.odb
$(call stamps,$(BUILD)/floorplan_settings.txt): $(BUILD)/floorplan_settings.txt

synth: $(BUILD)/synth.v

floorplan: $(BUILD)/1_floorplan.odb

# Rebuild the floorplan when a kept outline or pin table is given or dropped
$(BUILD)/floorplan_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "outline=$(FLOORPLAN_OUTLINE) pins=$(FLOORPLAN_PINS)" | cmp -s - $@ || echo "outline=$(FLOORPLAN_OUTLINE) pins=$(FLOORPLAN_PINS)" > $@

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(call stamps,$(BUILD)/synth.v $(FUNC_SDC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(BUILD)/floorplan_settings.txt $(FLOORPLAN_PINS))
	@mkdir -p $(LOGS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

place: $(BUILD)/2_place.odb $(BUILD)/place.png

$(BUILD)/2_place.odb $(BUILD)/2_place.def $(BUILD)/scan_chains.txt &: $(call stamps,$(BUILD)/1_floorplan.odb $(FUNC_SDC) \
    $(FLOW_COMMON) flow/place.tcl flow/scan.tcl)
	@mkdir -p $(LOGS)
	$(call layout,flow/place.tcl,$(LOGS)/2_place.log)

$(BUILD)/place.png: $(BUILD)/2_place.def flow/picture.tcl
	PICTURE_STAGE=2_place PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl > $(LOGS)/place_picture.log 2>&1

cts: $(BUILD)/3_cts.odb

$(BUILD)/3_cts.odb $(BUILD)/3_cts.def &: $(call stamps,$(BUILD)/2_place.odb $(FUNC_SDC) $(FLOW_COMMON) flow/cts.tcl)
	@mkdir -p $(LOGS)
	$(call layout,flow/cts.tcl,$(LOGS)/3_cts.log)

route: $(BUILD)/4_route.odb

$(BUILD)/4_route.odb $(BUILD)/4_route.def &: $(call stamps,$(BUILD)/3_cts.odb $(FUNC_SDC) $(FLOW_COMMON) flow/route.tcl)
	@mkdir -p $(LOGS)
	$(call layout,flow/route.tcl,$(LOGS)/4_route.log)

eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(call stamps,$(BUILD)/4_route.odb $(FUNC_SDC) $(FLOW_COMMON) flow/eco.tcl flow/stubs.tcl)
	@mkdir -p $(LOGS)
	$(call layout,flow/eco.tcl,$(LOGS)/5_eco.log)

# Release 1.3: the base RTL and bench with the release patches, laid out in a
# run of its own in RELEASE_BUILD, with the outline and pins of releases 1.1
# and 1.2 (flow/pins_released.txt, written by flow/pin_locations.py from the
# floorplan of run 44)
RELEASE_BUILD := build/$(DESIGN)_release
RELEASE_OUTLINE := 710 5365
RELEASE_PINS := flow/pins_released.txt
RELEASE_CONFIG := signoff/tlas_release.toml
RELEASE_SIGNOFF_OUT := build/signoff/tlas_release
export FLOORPLAN_OUTLINE ?=
export FLOORPLAN_PINS ?=

$(RELEASE_BUILD)/rtl/.patched: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(RELEASE_BUILD)/rtl
	mkdir -p $(RELEASE_BUILD)/rtl
	cp rtl/*.sv $(RELEASE_BUILD)/rtl/
	patch -s -p1 -d $(RELEASE_BUILD)/rtl < eco/rtl.patch
	@touch $@

$(RELEASE_BUILD)/tb/.patched: $(shell find tb -type f) eco/bench.patch
	rm -rf $(RELEASE_BUILD)/tb
	mkdir -p $(RELEASE_BUILD)
	cp -r tb $(RELEASE_BUILD)/tb
	patch -s -p1 -d $(RELEASE_BUILD)/tb < eco/bench.patch
	@touch $@

# Settings that point every step at the release: its build folder, outline,
# patched RTL and bench, and its own sign-off configuration and folder
RELEASE_SETTINGS = BUILD=$(RELEASE_BUILD) SYNTH_DIR=$(RELEASE_BUILD) RTL_DIR=$(RELEASE_BUILD)/rtl \
  FLOORPLAN_OUTLINE="$(RELEASE_OUTLINE)" FLOORPLAN_PINS=$(RELEASE_PINS) BENCH_TB=$(RELEASE_BUILD)/tb BENCH_DESIGN=eco/design.json \
  BENCH_RATES_DIR=$(RELEASE_BUILD)/bench_rates SIGNOFF_CONFIG=$(RELEASE_CONFIG) SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT)

.PHONY: release-sources release-layout release
release-sources: $(RELEASE_BUILD)/rtl/.patched $(RELEASE_BUILD)/tb/.patched

# The release's routed database, then its GDS, picture and hand-off views
release-layout: release-sources
	$(MAKE) $(RELEASE_SETTINGS) synth floorplan place cts route eco

release: release-layout
	$(MAKE) $(RELEASE_SETTINGS) gds picture views

gds: $(BUILD)/$(DESIGN).gds

$(BUILD)/$(DESIGN).gds: $(call stamps,$(BUILD)/5_eco.def flow/gds.py)
	@mkdir -p $(LOGS)
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/5_eco.def -rd out=$@ > $(LOGS)/gds.log 2>&1

picture: $(BUILD)/$(DESIGN).png

$(BUILD)/$(DESIGN).png: $(call stamps,$(BUILD)/5_eco.def flow/picture.tcl)
	@mkdir -p $(LOGS)
	PICTURE_STAGE=5_eco PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Hand-off views: abstract, netlist, parasitics, constraints per mode, and timing
# models per mode at SS and FF
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc \
  _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef &: \
    $(call stamps,$(BUILD)/5_eco.odb $(BUILD)/5_eco.def $(FUNC_SDC) $(FLOW_COMMON) flow/views.tcl flow/check_abstract.py)
	@mkdir -p $(LOGS) $(VIEWS)
	$(call layout,flow/views.tcl,$(LOGS)/views.log)
	python3 flow/check_abstract.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/5_eco.def --tech $(TECH_LEF)

# Fail on constraints that name this machine's paths, or read other files or use
# variables outside comments
# Cell names from synthesis hold a dollar sign inside braces, where Tcl does not
# substitute it, so only a dollar sign outside braces counts.
standalone_sdc = if grep -n -E '/opt|/var|/work' $(1) \
  || grep -v -E '^\s*\#' $(1) | sed -E 's/\{[^}]*\}/{}/g' | grep -n -E 'source|[$$]'; then \
  echo "FAIL sdc: $(1) is not standalone"; exit 1; fi

# One session per mode and corner, named MODE_CORNER; the shift constraints are
# read from the checkout
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef $(call stamps,$(BUILD)/5_eco.odb $(FUNC_SDC) $(FLOW_COMMON) flow/mode_sdc.tcl)
	@mkdir -p $(LOGS) $(VIEWS)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call layout,flow/mode_sdc.tcl,$(LOGS)/sdc_$*.log)
	@$(call standalone_sdc,$@)

SDC_FILES ?= $(addprefix $(VIEWS)/$(DESIGN)_,func_ss.sdc func_ff.sdc shift_ss.sdc shift_ff.sdc)

.PHONY: check-sdc
check-sdc:
	@for file in $(SDC_FILES); do $(call standalone_sdc,$$file); done
	@echo "check-sdc PASS: $(SDC_FILES)"

# Read the hand-off constraints back on the hand-off netlist and SPEF, one mode
# and corner a session, and compare them with the committed constraints on the
# routed database
# The views are not prerequisites, so that a missing file fails the check
# instead of starting the flow.
SDC_READBACK_DIR ?= $(BUILD)/sdc_readback
SDC_READBACK_MODES ?= func shift
SDC_READBACK_CORNERS ?= SS FF
SDC_READBACK_VIEWS ?= $(VIEWS)

.PHONY: sdc-readback
sdc-readback: LAYOUT_THREADS = 4
sdc-readback:
	@mkdir -p $(SDC_READBACK_DIR)
	@failed=0; for mode in $(SDC_READBACK_MODES); do for corner in $(SDC_READBACK_CORNERS); do \
	  sdc=$(SDC_READBACK_VIEWS)/$(DESIGN)_$${mode}_$$(echo $$corner | tr A-Z a-z).sdc; \
	  for side in committed handoff; do \
	    log=$(SDC_READBACK_DIR)/$${mode}_$${corner}_$$side.log; \
	    echo "sdc-readback: $$mode at $$corner, $$side constraints, log $$log"; \
	    SDC_READBACK_MODE=$$mode SDC_READBACK_CORNER=$$corner SDC_READBACK_SIDE=$$side \
	    SDC_READBACK_SDC=$$sdc SDC_READBACK_DIR=$(SDC_READBACK_DIR) \
	      $(call layout,flow/sdc_readback.tcl,$$log) > /dev/null; status=$$?; \
	    [ $$status = 0 ] || break; \
	  done; \
	  grep -E "^sdc-readback: $$mode $$corner committed" $$log \
	    || { [ $$status != 0 ] || echo "FAIL sdc-readback: $$mode $$corner: no comparison in $$log"; failed=1; }; \
	  grep -E "^FAIL" $$log \
	    || { [ $$status = 0 ] || echo "FAIL sdc-readback: $$mode $$corner ($$side): exit $$status, see $$log"; }; \
	  [ $$status = 0 ] || failed=1; \
	done; done; \
	if [ $$failed != 0 ]; then echo "FAIL sdc-readback"; exit 1; fi
	@echo "sdc-readback PASS"

# Time the routed block with the hand-off SPEF and with the sign-off's own
# extraction, one corner a session (setup at SS, hold at FF), and compare the
# slacks of the worst endpoints, path groups and port groups
# SPEF_CORRELATION_BUILD can point at another build's routed layout and views,
# and SPEF_CORRELATION_SIGNOFF at the parasitics folder of a sign-off run on it.
SPEF_CORRELATION_BUILD ?= $(BUILD)
SPEF_CORRELATION_HANDOFF ?= $(SPEF_CORRELATION_BUILD)/views/$(DESIGN).spef
SPEF_CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics
SPEF_CORRELATION_DIR ?= $(BUILD)/spef_correlation
SPEF_CORRELATION_CORNERS ?= SS FF
SPEF_CORRELATION_ENDPOINTS ?= 200

.PHONY: spef-correlation
spef-correlation: LAYOUT_THREADS = 4
spef-correlation:
	@mkdir -p $(SPEF_CORRELATION_DIR)
	@failed=0; for corner in $(SPEF_CORRELATION_CORNERS); do \
	  for side in signoff handoff; do \
	    if [ $$side = signoff ]; then spef=$(SPEF_CORRELATION_SIGNOFF)/$$corner.spef; else spef=$(SPEF_CORRELATION_HANDOFF); fi; \
	    log=$(SPEF_CORRELATION_DIR)/$${corner}_$$side.log; \
	    echo "spef-correlation: $$corner with $$spef, log $$log"; \
	    SPEF_CORRELATION_CORNER=$$corner SPEF_CORRELATION_SIDE=$$side SPEF_CORRELATION_SPEF=$$spef \
	    SPEF_CORRELATION_BUILD=$(SPEF_CORRELATION_BUILD) SPEF_CORRELATION_DIR=$(SPEF_CORRELATION_DIR) \
	    SPEF_CORRELATION_ENDPOINTS=$(SPEF_CORRELATION_ENDPOINTS) \
	      $(call layout,flow/spef_correlation.tcl,$$log) > /dev/null; status=$$?; \
	    grep -E "^FAIL" $$log || { [ $$status = 0 ] || echo "FAIL spef-correlation: $$corner ($$side): exit $$status, see $$log"; }; \
	    [ $$status = 0 ] || { failed=1; break; }; \
	  done; \
	  [ $$status = 0 ] || continue; \
	  grep -q "^spef-correlation: $$corner within" $(SPEF_CORRELATION_DIR)/$${corner}_handoff.log \
	    || { echo "FAIL spef-correlation: $$corner: no comparison in $(SPEF_CORRELATION_DIR)/$${corner}_handoff.log"; failed=1; continue; }; \
	  sed -n "s/^spef-correlation: $$corner //p" $(SPEF_CORRELATION_DIR)/$${corner}_handoff.log; \
	done; \
	if [ $$failed != 0 ]; then echo "FAIL spef-correlation"; exit 1; fi
	@echo "spef-correlation PASS: tables in $(SPEF_CORRELATION_DIR)"

# A stem of ss or ff is the function mode, shift_ss or shift_ff the shift mode
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(call stamps,$(BUILD)/5_eco.odb $(FUNC_SDC) $(FLOW_COMMON) flow/timing_model.tcl)
	@mkdir -p $(LOGS)
	VIEW_MODE=$(if $(filter shift_%,$*),shift,func) VIEW_CORNER=$(if $(filter %ss,$*),SS,FF) \
	  $(call layout,flow/timing_model.tcl,$(LOGS)/timing_model_$*.log)

# Read the views back as the parent would, at SS and FF
READBACK_DIR := $(BUILD)/readback

.PHONY: readback
readback: $(VIEWS)/$(DESIGN).lef $(addprefix $(VIEWS)/$(DESIGN)_,ss.lib ff.lib shift_ss.lib shift_ff.lib) \
    tests/readback/tlas_top.v flow/readback.tcl
	@mkdir -p $(READBACK_DIR)
	@for corner in SS FF; do for mode in func shift; do \
	  echo "readback: $$mode at $$corner, log $(READBACK_DIR)/$${mode}_$$corner.log"; \
	  READBACK_MODE=$$mode READBACK_CORNER=$$corner $(call layout,flow/readback.tcl,$(READBACK_DIR)/$${mode}_$$corner.log) \
	    > /dev/null || { grep -E "^(readback|FAIL)" $(READBACK_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep -E "^readback" $(READBACK_DIR)/$${mode}_$$corner.log; \
	done; done
	@echo "readback PASS"

# Floorplan and scan check on the saved layouts
check-floorplan: $(BUILD)/1_floorplan.def $(BUILD)/2_place.def
	python3 flow/check_floorplan.py --def $(BUILD)/1_floorplan.def --settings flow/floorplan.tcl flow/settings.tcl
	python3 flow/check_floorplan.py --def $(BUILD)/2_place.def --settings flow/floorplan.tcl flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --placed

# Global route overflow inside the pass-through corridor
.PHONY: congestion
congestion: $(BUILD)/1_floorplan.def $(BUILD)/4_route.def
	python3 flow/congestion_regions.py --def $(BUILD)/1_floorplan.def --report $(BUILD)/reports/4_congestion.rpt

# Clock tree levels, cells, insertion and power share of a saved layout
# CLOCK_DB reads another build's database, CLOCK_POWER a sign-off run's
# per-instance power table of that same layout.
CLOCK_STAGE ?= 3_cts
CLOCK_DB ?=
CLOCK_POWER ?=
CLOCK_CORNER ?= SS

.PHONY: clock-tree
clock-tree: $(if $(CLOCK_DB),$(CLOCK_DB),$(BUILD)/$(CLOCK_STAGE).odb)
	@mkdir -p $(LOGS)
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_DB=$(CLOCK_DB) CLOCK_POWER=$(CLOCK_POWER) CLOCK_CORNER=$(CLOCK_CORNER) \
	  $(call layout,flow/clock_tree.tcl,$(LOGS)/clock_tree_$(CLOCK_STAGE).log) > /dev/null
	@cat $(BUILD)/reports/clock_tree_$(CLOCK_STAGE).txt

# Signal wire by layer, and its track use over squares of the routed layout
.PHONY: layer-use
layer-use: $(BUILD)/5_eco.def
	python3 flow/layer_use.py --def $(BUILD)/5_eco.def

# Pins by interface, edge and layer from the abstract, rewritten into the integration notes
PIN_TABLE_LEF ?= $(VIEWS)/$(DESIGN).lef

.PHONY: pin-table
pin-table:
	python3 flow/pin_table.py --lef $(PIN_TABLE_LEF) --doc doc/integration.rst

# Cells, flops and area by unit of the synthesized netlist, into the specification
.PHONY: unit-sizes
unit-sizes:
	python3 flow/unit_sizes.py --netlist $(BUILD)/synth.v --registers $(BUILD)/synth_registers.tsv \
	  --libs $(BUILD)/synth_libs.txt --out doc/unit_sizes.rst

# Cells that the layout added to the synthesized netlist, by class and stage
# The skew table reads the clock arrivals of a sign-off run on the same final
# DEF; set ADDED_CELLS_SIGNOFF empty to leave it out.
ADDED_CELLS_BUILD ?= $(BUILD)
ADDED_CELLS_SIGNOFF ?= $(SIGNOFF_OUT)
ADDED_CELLS_OUT ?= $(BUILD)/added_cells.rst
ADDED_CELLS_STAGES := 1_floorplan 2_place 3_cts 4_route 5_eco
ADDED_CELLS_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: added-cells
added-cells:
	@mkdir -p $(dir $(ADDED_CELLS_OUT))
	python3 flow/added_cells.py --netlist $(ADDED_CELLS_BUILD)/synth.v --counts $(ADDED_CELLS_BUILD)/synth_counts.txt \
	  --defs $(foreach stage,$(ADDED_CELLS_STAGES),$(ADDED_CELLS_BUILD)/$(stage).def) \
	  --summary $(ADDED_CELLS_BUILD)/reports/$(lastword $(ADDED_CELLS_STAGES))_summary.txt \
	  --lef $(ADDED_CELLS_LEFS) $(if $(ADDED_CELLS_SIGNOFF),--signoff $(ADDED_CELLS_SIGNOFF)) --out $(ADDED_CELLS_OUT)

# Scan shift simulation through every chain of the layout's netlist
SCAN_STAGE ?= 5_eco
SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SCAN_FILES = $(SCAN_DIR)/cells.v tests/scan/clock_gates.sv $(wildcard tb/macros/*.sv) $(SCAN_DIR)/$(SCAN_STAGE).v \
  tests/scan/tlas_scan_tb.sv

.PHONY: scan-sim
scan-sim: $(SCAN_DIR)/$(SCAN_STAGE).v $(BUILD)/scan_chains.txt
	@echo "scan-sim: cell models"
	$(call cell_models,$(SCAN_LIBS),$(SCAN_DIR)/cells.v) > $(SCAN_DIR)/cells.log 2>&1
	@echo "scan-sim: building the bench, log $(SCAN_DIR)/build.log"
	$(call two_state_build,$(SCAN_FILES),tlas_scan_tb,$(SCAN_DIR)/obj) > $(SCAN_DIR)/build.log 2>&1 \
	  || (tail -n 20 $(SCAN_DIR)/build.log; echo "scan-sim FAIL: the bench did not build"; exit 1)
	$(call two_state_run,$(SCAN_DIR)/obj,tlas_scan_tb,$(SCAN_SEED),+chains=$(BUILD)/scan_chains.txt) \
	  2>&1 | tee $(SCAN_DIR)/run.log
	@grep -q "^scan-sim PASS" $(SCAN_DIR)/run.log \
	  || { grep -q "^scan-sim FAIL" $(SCAN_DIR)/run.log || echo "scan-sim FAIL: no verdict, see $(SCAN_DIR)/run.log"; exit 1; }

$(SCAN_DIR)/$(SCAN_STAGE).v: $(BUILD)/$(SCAN_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: netlist of $(SCAN_STAGE)"
	NETLIST_STAGE=$(SCAN_STAGE) NETLIST_FILE=$@ $(call layout,flow/write_netlist.tcl,$(SCAN_DIR)/netlist.log)

# Targets that the sign-off command does not measure, on the final layout
TARGETS_STAGE ?= 5_eco
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: targets
targets: $(BUILD)/$(TARGETS_STAGE).odb
	@mkdir -p $(LOGS)
	TARGETS_STAGE=$(TARGETS_STAGE) SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  $(call layout,flow/check_targets.tcl,$(LOGS)/targets.log)

# Shift-mode timing of the scan ports on the final layout
# Each corner is timed in a session of its own, because with both loaded the
# propagated latency of a generated clock mixes them.
SHIFT_STAGE ?= 5_eco
SHIFT_SDC ?= constraints/tlas_shift.sdc

.PHONY: shift-ports
shift-ports: LAYOUT_THREADS = 4
shift-ports: $(BUILD)/$(SHIFT_STAGE).odb
	@mkdir -p $(LOGS)
	@failed=0; for corner in SS FF; do \
	  echo "shift-ports: $$corner, log $(LOGS)/shift_ports_$$corner.log"; \
	  SHIFT_CORNER=$$corner SHIFT_STAGE=$(SHIFT_STAGE) SHIFT_SDC=$(SHIFT_SDC) SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	    $(call layout,flow/shift_ports.tcl,$(LOGS)/shift_ports_$$corner.log) > /dev/null || failed=1; \
	  grep "^shift-ports" $(LOGS)/shift_ports_$$corner.log || { echo "shift-ports $$corner FAIL: no verdict"; failed=1; }; \
	done; test $$failed = 0

# Four-state simulation of the RTL: no control output unknown after reset
XPROP_DIR := $(BUILD)/xprop
# The bench waits on handshakes, so a hang is cut off and fails.
XPROP_SECONDS ?= 1200

.PHONY: xprop
xprop:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: tests/xprop/tlas_xprop_tb.sv on the RTL in $(RTL_DIR), log $(XPROP_DIR)/run.log"
	@rm -f $(XPROP_DIR)/status
	sed 's#^rtl/#$(RTL_DIR)/#' tests/xprop/tlas_xprop_tb.f > $(XPROP_DIR)/files.f
	(timeout $(XPROP_SECONDS) $(call four_state_sim,$(XPROP_DIR)/files.f,tlas_xprop_tb,--timescale 1ns/1ps --seed 1); echo $$? > $(XPROP_DIR)/status) 2>&1 \
	  | tee $(XPROP_DIR)/run.log
	@test "$$(cat $(XPROP_DIR)/status 2>/dev/null)" = 0 && grep -q "^XPROP PASS" $(XPROP_DIR)/run.log \
	  || { echo "xprop FAIL: exit $$(cat $(XPROP_DIR)/status 2>/dev/null), see $(XPROP_DIR)/run.log"; exit 1; }
	@echo "xprop PASS"

# Sign-off from a clean checkout, outside CI: the release flow to GDS and views,
# the sign-off command on the release configuration, then the project's own
# checks on the release layout and the patched RTL and bench. Only SIGNOFF PASS
# counts, because an open item is still a miss. A failed step that
# signoff/pending lists as make_signoff_STEP ends the run as OPEN, not PASS.
SIGNOFF_SUMMARY ?= build/signoff/summary.txt
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
# Workload rates of release 1.0.1 above 3 slices, which later releases must not exceed
BENCH_RATE_LIMITS := 6:18.000 7:18.000 8:18.086 9:18.264
FINAL_NETLIST := $(RELEASE_BUILD)/views/$(DESIGN).v

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@: > $(SIGNOFF_SUMMARY)
	@step() { name=$$1; shift; echo "signoff: $$name"; start=$$(date +%s); \
	  if "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-16s %s %6d s\n' $$name $$verdict $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	  test $$verdict = PASS; }; \
	skipped() { for name in "$$@"; do printf '%-16s FAIL not run, the flow failed\n' $$name >> $(SIGNOFF_SUMMARY); done; }; \
	if step flow sh -c '$(MAKE) release-sources && $(MAKE) $(RELEASE_SETTINGS) synth floorplan place cts route eco gds picture views'; then \
	  step sign-off sh -c 'signoff run $(RELEASE_CONFIG) $(SIGNOFF_FLAGS) --out $(RELEASE_SIGNOFF_OUT) 2>&1 | tee $(RELEASE_SIGNOFF_OUT).log; \
	    tail -n 1 $(RELEASE_SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"'; \
	  step scan-sim $(MAKE) $(RELEASE_SETTINGS) scan-sim; \
	  step targets $(MAKE) $(RELEASE_SETTINGS) targets; \
	  step shift-ports $(MAKE) $(RELEASE_SETTINGS) shift-ports; \
	  step check-floorplan $(MAKE) $(RELEASE_SETTINGS) check-floorplan; \
	  step equiv $(MAKE) $(RELEASE_SETTINGS) equiv EQUIV_NETLIST=$(FINAL_NETLIST); \
	  step reset-paths $(MAKE) $(RELEASE_SETTINGS) reset-paths RESET_PATHS_NETLIST=$(FINAL_NETLIST); \
	  step readback $(MAKE) $(RELEASE_SETTINGS) readback; \
	  step sdc-readback $(MAKE) $(RELEASE_SETTINGS) sdc-readback; \
	  step spef-correlation $(MAKE) $(RELEASE_SETTINGS) spef-correlation; \
	else \
	  skipped sign-off scan-sim targets shift-ports check-floorplan equiv reset-paths readback sdc-readback spef-correlation; \
	fi; \
	step xprop $(MAKE) $(RELEASE_SETTINGS) xprop; \
	step bench-rates $(MAKE) $(RELEASE_SETTINGS) bench-rates; \
	step bench-slices-9 $(MAKE) $(RELEASE_SETTINGS) bench-slices BENCH_SLICES=9 BENCH_SLICES_DIR=$(RELEASE_BUILD)/bench_slices_9; \
	echo "signoff: summary"; \
	cat $(SIGNOFF_SUMMARY); \
	failed=$$(awk '$$2 == "FAIL" { print $$1 }' $(SIGNOFF_SUMMARY)); \
	open=""; \
	for name in $$failed; do \
	  if grep -q "^make_signoff_$$name " signoff/pending; then open="$$open $$name"; \
	  else echo "signoff: FAIL"; exit 1; fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: OPEN, failed and listed in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff: PASS"

# Output ports that the core reset reaches between clock edges, on a netlist
# Only reg_ack may fall with rst_n, as the interface states.
RESET_PATHS_NETLIST ?= $(BUILD)/synth.v

.PHONY: reset-paths
reset-paths:
	python3 flow/reset_paths.py --netlist $(RESET_PATHS_NETLIST) --libs $(SYNTH_DIR)/synth_libs.txt --allow reg_ack

clean:
	rm -rf $(BUILD)

# Protocol models, outside CI
.PHONY: model
model:
	model/murphi/run.sh

# Reference model and its cross-check
.PHONY: model-check
model-check:
	python3 model/test_model.py

# Testbench on the RTL through the sign-off command
SIGNOFF_CONFIG := signoff/tlas.toml
CI_DIR := build/ci

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(CI_DIR)/bench

# Clock gate activity in the workload run
# A probe bound into every clock gate counts the cycles, the cycles with the
# enable high and the gated clock's rising edges, and prints them at the end.
ACTIVITY_DIR ?= build/gate_activity

.PHONY: gate-activity
gate-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@echo "gate-activity: building the bench with the probe, log $(ACTIVITY_DIR)/build.log"
	$(call two_state_build,-Itb $(BENCH_MODELS) $(BENCH_SOURCES) rtl/tlas.sv tb/tlas_tb.sv tests/activity/gate_probe.sv,tlas_tb,$(ACTIVITY_DIR)/obj) \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/build.log; echo "gate-activity FAIL: no build"; exit 1; }
	@echo "gate-activity: workload run, log $(ACTIVITY_DIR)/workload.log"
	$(call two_state_run,$(ACTIVITY_DIR)/obj,tlas_tb,1,+test=workload +period_ns=0.68) > $(ACTIVITY_DIR)/workload.log 2>&1 \
	  && grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log || { echo "gate-activity FAIL: the workload run failed"; exit 1; }
	@grep "^GATE " $(ACTIVITY_DIR)/workload.log | sed 's/^GATE tlas_tb\.dut\.//; s/\.u_probe / /' > $(ACTIVITY_DIR)/gates.txt
	@test -s $(ACTIVITY_DIR)/gates.txt || { echo "gate-activity FAIL: no counts"; exit 1; }
	@echo "gate-activity: $$(wc -l < $(ACTIVITY_DIR)/gates.txt) gates in $(ACTIVITY_DIR)/gates.txt"

# Testbench at other slice counts
# The sign-off command builds the bench at the RTL's default of 3 slices and
# refuses a bench that overrides a parameter, so each build here takes a copy
# of the top whose default is changed. BENCH_RTL and BENCH_TB can point at other
# copies of rtl/ and tb/, and BENCH_DESIGN at another list of runs.
BENCH_SLICES ?= 6 9
# Workload limits by slice count, SLICES:LIMIT, 18 slice cycles per ray where none is given
BENCH_LIMITS ?=
BENCH_RTL ?= $(RTL_DIR)
BENCH_TB ?= tb
BENCH_DESIGN ?= design.json
BENCH_SLICES_DIR ?= build/bench_slices
BENCH_SECONDS ?= 600
BENCH_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_64x256.sv \
  tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/INVx1_ASAP7_75t_R.sv tests/unit/AO22x1_ASAP7_75t_R.sv
BENCH_SOURCES = $(filter-out $(BENCH_RTL)/tlas.sv,$(patsubst rtl/%,$(BENCH_RTL)/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))")))
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

.PHONY: bench-slices
bench-slices:
	@mkdir -p $(BENCH_SLICES_DIR)
	@: > $(BENCH_SLICES_DIR)/summary.txt
	@for slices in $(BENCH_SLICES); do \
	  dir=$(BENCH_SLICES_DIR)/$$slices; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sed 's/^\(  parameter int SLICES = \)[0-9]*$$/\1'$$slices'/' $(BENCH_RTL)/tlas.sv > $$dir/tlas.sv; \
	  grep -qx "  parameter int SLICES = $$slices" $$dir/tlas.sv \
	    || { echo "bench-slices FAIL: no SLICES default in $(BENCH_RTL)/tlas.sv"; exit 1; }; \
	  echo "bench-slices: building the bench at $$slices slices, log $$dir/build.log"; \
	  start=$$(date +%s); \
	  $(call two_state_build,-I$(BENCH_TB) $(BENCH_MODELS) $(BENCH_SOURCES) $$dir/tlas.sv $(BENCH_TB)/tlas_tb.sv,tlas_tb,$$dir/obj) \
	    > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "bench-slices FAIL: the bench did not build at $$slices slices"; exit 1; }; \
	  echo "bench-slices: built in $$(( $$(date +%s) - start )) s"; \
	  limit=18.0; own_limit=no; \
	  for entry in $(BENCH_LIMITS); do \
	    if [ "$${entry%%:*}" = $$slices ]; then limit=$${entry#*:}; own_limit=yes; fi; \
	  done; \
	  for run in $(BENCH_RUNS); do \
	    name=$${run#+test=}; \
	    timeout $(BENCH_SECONDS) $(call two_state_run,$$dir/obj,tlas_tb,1,$$run +period_ns=0.68) > $$dir/$$name.log 2>&1; \
	    status=$$?; \
	    note=""; \
	    if [ $$status = 0 ] && grep -q "^BENCH PASS" $$dir/$$name.log; then verdict=PASS; \
	    elif [ $$status = 0 ] && [ $$own_limit = yes ] && [ $$name = workload ] \
	      && grep -q "^BENCH FAIL workload: 1 checks failed" $$dir/$$name.log \
	      && [ $$(grep -c "BENCH ERROR" $$dir/$$name.log) = 1 ] \
	      && grep -q "BENCH ERROR workload: .* unstalled cycles per ray, above 18/N" $$dir/$$name.log; then \
	      verdict=PASS; note=", its one error the rate, judged against $$limit below"; \
	    else verdict=FAIL; fi; \
	    printf '%d %-12s %s exit %d%s\n' $$slices $$name $$verdict $$status "$$note" | tee -a $(BENCH_SLICES_DIR)/summary.txt; \
	    [ $$verdict = PASS ] || grep -m 1 "BENCH ERROR\|BENCH FAIL" $$dir/$$name.log; \
	  done; \
	  figure=$$(sed -n 's/^FIGURE slice_cycles_per_ray //p' $$dir/workload.log); \
	  if [ -n "$$figure" ] && awk "BEGIN { exit !($$figure <= $$limit) }"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%d %-12s %s slice_cycles_per_ray %s, at most %s\n' $$slices figure $$verdict "$${figure:-missing}" $$limit \
	    | tee -a $(BENCH_SLICES_DIR)/summary.txt; \
	done
	@if grep -q " FAIL" $(BENCH_SLICES_DIR)/summary.txt; then echo "bench-slices FAIL"; exit 1; fi
	@echo "bench-slices PASS"

# Workload at 6 to 9 slices against the rates of release 1.0.1
BENCH_RATES_DIR ?= build/bench_rates

.PHONY: bench-rates
bench-rates:
	$(MAKE) bench-slices BENCH_SLICES="6 7 8 9" BENCH_LIMITS="$(BENCH_RATE_LIMITS)" BENCH_SLICES_DIR=$(BENCH_RATES_DIR)

# Continuous integration: the release flow at full size through its routed
# ECO stage, the early sign-off on the placed layout, the flow gate, the reset
# paths to the ports, the proof that the routed netlist equals the patched RTL,
# and the function checks on the patched RTL and bench with mutants and
# coverage. The early sign-off runs beside the later stages, because it needs
# only the placed layout and takes longest.
CI_LAST ?= 5_eco
CI_NETLIST := $(RELEASE_BUILD)/scan/$(CI_LAST).v

.PHONY: ci
ci:
	@echo "ci: reference model"
	python3 model/test_model.py
	@echo "ci: release sources"
	$(MAKE) release-sources
	@echo "ci: flow through placement"
	$(MAKE) $(RELEASE_SETTINGS) synth floorplan place
	$(MAKE) $(RELEASE_SETTINGS) check-floorplan
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off on the placed layout, log $(CI_DIR)/early.log"
	@rm -f $(CI_DIR)/early.status
	(signoff run $(RELEASE_CONFIG) --early $(RELEASE_BUILD)/2_place.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1; \
	  echo $$? > $(CI_DIR)/early.status) &
	@echo "ci: flow through $(CI_LAST)"
	$(MAKE) $(RELEASE_SETTINGS) cts route eco
	@echo "ci: flow gate"
	python3 flow/ci_gate.py --reports $(RELEASE_BUILD)/reports --pending signoff/pending --stage $(CI_LAST)
	@echo "ci: own checks on bad inputs"
	tests/checks/bad_inputs.sh $(RELEASE_BUILD) $(CI_LAST)
	@echo "ci: reset paths to the ports of the synthesized and the $(CI_LAST) netlists"
	$(MAKE) $(RELEASE_SETTINGS) reset-paths
	$(MAKE) $(RELEASE_SETTINGS) $(CI_NETLIST) SCAN_STAGE=$(CI_LAST)
	$(MAKE) $(RELEASE_SETTINGS) reset-paths RESET_PATHS_NETLIST=$(CI_NETLIST)
	@echo "ci: equivalence of the $(CI_LAST) netlist with the patched RTL"
	$(MAKE) $(RELEASE_SETTINGS) equiv EQUIV_NETLIST=$(CI_NETLIST)
	@echo "ci: bench at 6 slices"
	$(MAKE) $(RELEASE_SETTINGS) bench-slices BENCH_SLICES=6
	@echo "ci: lock, design, bench, mutants and coverage"
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/function
	@echo "ci: waiting for the early sign-off"
	@while [ ! -s $(CI_DIR)/early.status ]; do sleep 20; done
	@cat $(CI_DIR)/early.log
	@test "$$(cat $(CI_DIR)/early.status)" = 0 || { echo "ci: the early sign-off failed"; exit 1; }
	@echo "ci: done"

# Small picture for the README, from the newest stage reached
README_STAGE ?= 5_eco

.PHONY: readme-picture
readme-picture: $(BUILD)/$(README_STAGE).def flow/picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_STAGE=$(README_STAGE) PICTURE_FILE=$(BUILD)/readme_full.png openroad -no_splash -exit flow/picture.tcl \
	  > $(LOGS)/readme_picture.log 2>&1
	convert $(BUILD)/readme_full.png -resize 50% -colors 64 doc/images/tlas_$(subst 3_,,$(README_STAGE)).png

# Region picture: cells coloured by unit, macros outlined and labelled, no wires
# The log lists where each unit's cells lie and the wire length by unit.
PICTURE_DEF ?= $(BUILD)/$(README_STAGE).def
# The committed pictures are drawn with PICTURE_OUT=doc/images/NAME.png
PICTURE_OUT ?= $(BUILD)/regions.png
PICTURE_TITLE ?= $(notdir $(basename $(PICTURE_DEF))), drawn by make region-picture
# PICTURE_BASE marks the cells that another DEF lacks, and PICTURE_WINDOW
# (x0,y0,x1,y1 in um) draws only that part of the die
PICTURE_BASE ?=
PICTURE_WINDOW ?=

.PHONY: region-picture
region-picture: $(PICTURE_DEF) flow/region_picture.py
	@mkdir -p $(LOGS)
	klayout -zz -r flow/region_picture.py -rd def=$(PICTURE_DEF) -rd out=$(PICTURE_OUT) -rd "title=$(PICTURE_TITLE)" \
	  $(if $(PICTURE_BASE),-rd base=$(PICTURE_BASE)) $(if $(PICTURE_WINDOW),-rd window=$(PICTURE_WINDOW)) \
	  > $(LOGS)/region_picture.log 2>&1 || { tail -n 20 $(LOGS)/region_picture.log; exit 1; }
	@grep "^region picture" $(LOGS)/region_picture.log

# Static drop map from the ir folder of a sign-off run, with the layout's macros outlined
IR_DIR ?= build/signoff/$(DESIGN)/ir
IR_DEF ?= $(BUILD)/5_eco.def
IR_MAP ?= doc/images/tlas_ir_drop.png

.PHONY: ir-map
ir-map: flow/ir_map.py
	@mkdir -p $(dir $(IR_MAP))
	python3 flow/ir_map.py --ir $(IR_DIR) --def $(IR_DEF) --out $(IR_MAP)

# Sampled DRC draws, one sign-off run of the drc check for each seed of
# DRC_SEEDS, one after another, each in its own folder under DRC_OUT; the seed
# 'default' is the draw of a run without --seed
DRC_SEEDS ?=
DRC_OUT ?= build/signoff/drc_seeds
DRC_CORES ?= 2

.PHONY: drc-draws
drc-draws:
	@test -n "$(DRC_SEEDS)" || { echo "drc-draws FAIL: no seeds, set DRC_SEEDS"; exit 1; }
	@mkdir -p $(DRC_OUT)
	@for seed in $(DRC_SEEDS); do \
	  echo "drc-draws: seed $$seed started $$(date -u +%H:%M:%S)"; start=$$(date +%s); \
	  if [ $$seed = default ]; then draw=; else draw="--seed $$seed"; fi; \
	  signoff run $(SIGNOFF_CONFIG) --only drc $$draw -j $(DRC_CORES) --out $(DRC_OUT)/seed_$$seed \
	    > $(DRC_OUT)/seed_$$seed.log 2>&1; \
	  verdict=$$(tail -n 1 $(DRC_OUT)/seed_$$seed.log); \
	  echo "drc-draws: seed $$seed $$verdict after $$(( $$(date +%s) - start )) s"; \
	  case "$$verdict" in "SIGNOFF PARTIAL "*) ;; *) echo "drc-draws FAIL: seed $$seed, see $(DRC_OUT)/seed_$$seed.log"; exit 1;; esac; \
	done
	@echo "drc-draws PASS"

# Windows of the die that the sign-off's sampled DRC has drawn, over the runs given
# as SEED=FOLDER (each a drc folder of a sign-off run), by default the draws of
# DRC_SEEDS; needs a Python with the KLayout module, such as $PYTHON_EXE. The DEF
# is read for the die alone and is no prerequisite, so that a copied layout is
# never rebuilt from synthesis on.
DRC_RUNS ?= $(if $(DRC_SEEDS),$(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_OUT)/seed_$(seed)/drc),default=build/signoff/$(DESIGN)/drc)
DRC_DEF ?= $(BUILD)/1_floorplan.def
DRC_MAP ?= build/signoff/drc_windows.txt

.PHONY: drc-windows
drc-windows:
	@mkdir -p $(dir $(DRC_MAP))
	$${PYTHON_EXE:-python3} flow/drc_windows.py --def $(DRC_DEF) --map $(DRC_MAP) $(DRC_RUNS)
