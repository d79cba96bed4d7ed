# Slice compositor build

BUILD ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/slice_compositor.toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_COMMON := flow/common.tcl flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads 8
stage = mkdir -p $(BUILD)/logs && $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl

.PHONY: synth floorplan macros pins scan pdn global-place place image congestion \
  check-floorplan check-floorplan-fault ci-flow early clean-flow

# Stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
macros: $(BUILD)/2_macros.odb
pins: $(BUILD)/3_pins.odb
scan: $(BUILD)/4_scan.odb
pdn: $(BUILD)/5_pdn.odb
global-place: $(BUILD)/6_global_place.odb
place: $(BUILD)/7_place.odb

$(BUILD)/synth.v: flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(DESIGN_JSON)
	mkdir -p $(BUILD)/logs
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call stage,floorplan)

$(BUILD)/2_macros.odb: $(BUILD)/1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call stage,macros)

$(BUILD)/3_pins.odb: $(BUILD)/2_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call stage,pins)

$(BUILD)/4_scan.odb: $(BUILD)/3_pins.odb flow/scan.tcl $(FLOW_COMMON)
	$(call stage,scan)

$(BUILD)/5_pdn.odb: $(BUILD)/4_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stage,pdn)

$(BUILD)/6_global_place.odb: $(BUILD)/5_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call stage,global_place)

$(BUILD)/7_place.odb: $(BUILD)/6_global_place.odb flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call stage,detail_place)

# Picture and congestion of the placed design
image: $(BUILD)/7_place.odb
	$(call stage,image)

congestion: $(BUILD)/7_place.odb
	mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -threads 8 -log $(BUILD)/logs/congestion.log flow/congestion.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/7_place.odb
	CHECK_DB=$(BUILD)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a flipped macro
check-floorplan-fault: $(BUILD)/7_place.odb
	CHECK_DB=$(BUILD)/7_place.odb FLIPPED_DB=$(BUILD)/flipped_macro.odb $(OPENROAD) tests/cases/flip_macro.tcl
	! CHECK_DB=$(BUILD)/flipped_macro.odb $(OPENROAD) scripts/check_floorplan.tcl

# Flow gate for every landing
# The gate reads the global placement. The floorplan check reads the legal
# placement, because halos hold only for legalized cells.
ci-flow: $(BUILD)/6_global_place.odb $(BUILD)/7_place.odb
	$(call stage,ci_checks)
	CHECK_DB=$(BUILD)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps on the placed database
early: $(BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_place.odb

clean-flow:
	rm -rf $(BUILD)

# Function checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Four-state reset check on the synthesized netlist
fourstate: $(BUILD)/synth.v
	tests/fourstate/run_fourstate.sh $(BUILD)/synth.v $(BUILD)/fourstate

# Show that the four-state check fails on an undriven output
fourstate-fault: $(BUILD)/synth.v
	sed 's/\.Q(fused_valid)/.Q()/' $(BUILD)/synth.v > $(BUILD)/synth_undriven.v
	! tests/fourstate/run_fourstate.sh $(BUILD)/synth_undriven.v $(BUILD)/fourstate_fault

# Everything that every landing runs
ci: function ci-flow early check-floorplan-fault fourstate fourstate-fault
	@echo "ci: function, flow gate, early sign-off, floorplan fault, four-state and its fault"
	@echo "6 passed, 0 failed"

.PHONY: function fourstate fourstate-fault ci
