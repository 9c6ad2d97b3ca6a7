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

synth: $(BUILD)/synth.v

floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(call stamps,$(BUILD)/synth.v $(FUNC_SDC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl)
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

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(call stamps,$(BUILD)/4_route.odb $(FUNC_SDC) $(FLOW_COMMON) flow/eco.tcl)
	@mkdir -p $(LOGS)
	$(call layout,flow/eco.tcl,$(LOGS)/5_eco.log)

gds: $(BUILD)/$(DESIGN).gds

$(BUILD)/$(DESIGN).gds: $(call stamps,$(BUILD)/5_eco.def flow/gds.py)
	@mkdir -p $(LOGS)
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/5_eco.def -rd out=$@ > $(LOGS)/gds.log 2>&1

picture: $(BUILD)/$(DESIGN).png

$(BUILD)/$(DESIGN).png: $(call stamps,$(BUILD)/5_eco.def flow/picture.tcl)
	@mkdir -p $(LOGS)
	PICTURE_STAGE=5_eco PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Hand-off views: abstract, timing models at SS and FF, netlist, parasitics and constraints
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).sdc \
    $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).sdc &: \
    $(call stamps,$(BUILD)/5_eco.odb $(FUNC_SDC) $(FLOW_COMMON) flow/views.tcl)
	@mkdir -p $(LOGS) $(VIEWS)
	$(call layout,flow/views.tcl,$(LOGS)/views.log)

$(VIEWS)/$(DESIGN)_ss.lib: export VIEW_CORNER = SS
$(VIEWS)/$(DESIGN)_ff.lib: export VIEW_CORNER = FF
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(call stamps,$(FUNC_SDC) $(FLOW_COMMON) flow/timing_model.tcl)
	$(call layout,flow/timing_model.tcl,$(LOGS)/timing_model_$*.log)

# Floorplan and scan check on the saved layouts
check-floorplan: $(BUILD)/1_floorplan.def $(BUILD)/2_place.def
	python3 flow/check_floorplan.py --def $(BUILD)/1_floorplan.def --settings flow/floorplan.tcl flow/settings.tcl
	python3 flow/check_floorplan.py --def $(BUILD)/2_place.def --settings flow/floorplan.tcl flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --placed

# Global route overflow inside the pass-through corridor
.PHONY: congestion
congestion: $(BUILD)/1_floorplan.def $(BUILD)/4_route.def
	python3 flow/congestion_regions.py --def $(BUILD)/1_floorplan.def --report $(BUILD)/reports/4_congestion.rpt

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
	@echo "xprop: tests/xprop/tlas_xprop_tb.sv on the RTL, log $(XPROP_DIR)/run.log"
	@rm -f $(XPROP_DIR)/status
	(timeout $(XPROP_SECONDS) $(call four_state_sim,tests/xprop/tlas_xprop_tb.f,tlas_xprop_tb,--timescale 1ns/1ps --seed 1); echo $$? > $(XPROP_DIR)/status) 2>&1 \
	  | tee $(XPROP_DIR)/run.log
	@test "$$(cat $(XPROP_DIR)/status 2>/dev/null)" = 0 && grep -q "^XPROP PASS" $(XPROP_DIR)/run.log \
	  || { echo "xprop FAIL: exit $$(cat $(XPROP_DIR)/status 2>/dev/null), see $(XPROP_DIR)/run.log"; exit 1; }
	@echo "xprop PASS"

# Sign-off from a clean checkout, outside CI: the flow to GDS with the ECO, the
# sign-off command, then the project's own checks on the final layout. Only
# SIGNOFF PASS counts, because an open item is still a miss.
SIGNOFF_SUMMARY ?= build/signoff/summary.txt
FINAL_NETLIST := $(VIEWS)/$(DESIGN).v

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@: > $(SIGNOFF_SUMMARY)
	@step() { name=$$1; shift; echo "signoff: $$name"; start=$$(date +%s); \
	  if "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-16s %s %6d s\n' $$name $$verdict $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	  test $$verdict = PASS; }; \
	skipped() { for name in "$$@"; do printf '%-16s FAIL not run, the flow failed\n' $$name >> $(SIGNOFF_SUMMARY); done; }; \
	if step flow $(MAKE) synth floorplan place cts route eco gds picture views; then \
	  step sign-off sh -c 'signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log; \
	    tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"'; \
	  step scan-sim $(MAKE) scan-sim; \
	  step targets $(MAKE) targets; \
	  step check-floorplan $(MAKE) check-floorplan; \
	  step equiv $(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST); \
	else \
	  skipped sign-off scan-sim targets check-floorplan equiv; \
	fi; \
	step xprop $(MAKE) xprop; \
	echo "signoff: summary"; \
	cat $(SIGNOFF_SUMMARY); \
	if grep -q " FAIL" $(SIGNOFF_SUMMARY); then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS"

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

# Continuous integration: the flow at full size through routing and the ECO,
# the early sign-off on the placed layout, the flow gate, the proof that the
# flow's last netlist equals the RTL, and the function checks
# The early sign-off runs beside the later stages, because it needs only the
# placed layout and takes longest.
CI_LAST ?= 5_eco

.PHONY: ci
ci:
	@echo "ci: reference model"
	python3 model/test_model.py
	@echo "ci: flow through placement"
	$(MAKE) synth floorplan place
	$(MAKE) check-floorplan
	@mkdir -p $(CI_DIR)
	@echo "ci: early sign-off on the placed layout, log $(CI_DIR)/early.log"
	@rm -f $(CI_DIR)/early.status
	(signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1; \
	  echo $$? > $(CI_DIR)/early.status) &
	@echo "ci: flow through $(CI_LAST)"
	$(MAKE) cts route eco
	@echo "ci: flow gate"
	python3 flow/ci_gate.py --reports $(BUILD)/reports --pending signoff/pending --stage $(CI_LAST)
	@echo "ci: own checks on bad inputs"
	tests/checks/bad_inputs.sh $(BUILD) $(CI_LAST)
	@echo "ci: equivalence of the $(CI_LAST) netlist"
	$(MAKE) $(SCAN_DIR)/$(CI_LAST).v SCAN_STAGE=$(CI_LAST)
	$(MAKE) equiv EQUIV_NETLIST=$(SCAN_DIR)/$(CI_LAST).v
	@echo "ci: lock, design, bench and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/function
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
