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

FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
stage = mkdir -p $(BUILD)/logs && $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/$(1).tcl

.PHONY: synth floorplan macros pins scan pdn global-place stitch place cts global-route route repair final gds image congestion \
  check-floorplan check-floorplan-fault ci-flow early clean-flow

# Content of each stage's own inputs
# A stage is redone when the content of its scripts or constraints changes, not
# their dates. Each stamp is rewritten only when the content differs.
INPUTS_synth := flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES)
INPUTS_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_macros := flow/macros.tcl $(FLOW_COMMON)
INPUTS_pins := flow/pins.tcl $(FLOW_COMMON)
INPUTS_scan := flow/scan.tcl $(FLOW_COMMON)
INPUTS_pdn := flow/pdn.tcl $(FLOW_COMMON)
INPUTS_global_place := flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_stitch := flow/stitch.tcl $(FLOW_COMMON)
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_cts := flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_global_route := flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_detail_route := flow/detail_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_repair := flow/repair.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_final := flow/final.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_gds := flow/gds.sh

.PHONY: FORCE
FORCE:

$(BUILD)/inputs/%.md5: FORCE
	@mkdir -p $(dir $@)
	@cat $(INPUTS_$*) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
macros: $(BUILD)/2_macros.odb
pins: $(BUILD)/3_pins.odb
scan: $(BUILD)/4_scan.odb
pdn: $(BUILD)/5_pdn.odb
global-place: $(BUILD)/6_global_place.odb
stitch: $(BUILD)/7_stitch.odb
place: $(BUILD)/8_place.odb
cts: $(BUILD)/9_cts.odb
global-route: $(BUILD)/10_grt.odb
route: $(BUILD)/11_route.odb
repair: $(BUILD)/12_repair.odb
final: $(BUILD)/13_final.odb
gds: $(BUILD)/13_final.gds

$(BUILD)/synth.v: $(BUILD)/inputs/synth.md5
	mkdir -p $(BUILD)/logs
	RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v $(BUILD)/inputs/floorplan.md5
	$(call stage,floorplan)

$(BUILD)/2_macros.odb: $(BUILD)/1_floorplan.odb $(BUILD)/inputs/macros.md5
	$(call stage,macros)

$(BUILD)/3_pins.odb: $(BUILD)/2_macros.odb $(BUILD)/inputs/pins.md5
	$(call stage,pins)

$(BUILD)/4_scan.odb: $(BUILD)/3_pins.odb $(BUILD)/inputs/scan.md5
	$(call stage,scan)

$(BUILD)/5_pdn.odb: $(BUILD)/4_scan.odb $(BUILD)/inputs/pdn.md5
	$(call stage,pdn)

$(BUILD)/6_global_place.odb: $(BUILD)/5_pdn.odb $(BUILD)/inputs/global_place.md5
	$(call stage,global_place)

$(BUILD)/7_stitch.odb: $(BUILD)/6_global_place.odb $(BUILD)/inputs/stitch.md5
	$(call stage,stitch)

$(BUILD)/8_place.odb: $(BUILD)/7_stitch.odb $(BUILD)/inputs/detail_place.md5
	$(call stage,detail_place)

$(BUILD)/9_cts.odb: $(BUILD)/8_place.odb $(BUILD)/inputs/cts.md5
	$(call stage,cts)

$(BUILD)/10_grt.odb: $(BUILD)/9_cts.odb $(BUILD)/inputs/global_route.md5
	$(call stage,global_route)

$(BUILD)/11_route.odb: $(BUILD)/10_grt.odb $(BUILD)/inputs/detail_route.md5
	$(call stage,detail_route)

# Repair on the extracted routed database
$(BUILD)/12_repair.odb: $(BUILD)/11_route.odb $(BUILD)/inputs/repair.md5
	$(call stage,repair)

$(BUILD)/13_final.odb: $(BUILD)/12_repair.odb $(BUILD)/inputs/final.md5
	$(call stage,final)

$(BUILD)/13_final.gds: $(BUILD)/13_final.odb $(BUILD)/inputs/gds.md5
	flow/gds.sh $(BUILD)

# Picture and congestion of the placed design
image: $(BUILD)/8_place.odb
	$(call stage,image)

image-final: $(BUILD)/13_final.odb
	mkdir -p $(BUILD)/logs && IMAGE_STAGE=13_final $(OPENROAD) -log $(BUILD)/logs/image_final.log flow/image.tcl

congestion: $(BUILD)/8_place.odb
	mkdir -p $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -threads 8 -log $(BUILD)/logs/congestion.log flow/congestion.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/8_place.odb
	CHECK_DB=$(BUILD)/8_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a flipped macro
check-floorplan-fault: $(BUILD)/8_place.odb
	CHECK_DB=$(BUILD)/8_place.odb FLIPPED_DB=$(BUILD)/flipped_macro.odb $(OPENROAD) tests/cases/flip_macro.tcl
	! CHECK_DB=$(BUILD)/flipped_macro.odb $(OPENROAD) scripts/check_floorplan.tcl

# Flow gate for every landing
# The gate reads the global placement. The floorplan check reads the legal
# placement, because halos hold only for legalized cells.
ci-flow: $(BUILD)/6_global_place.odb $(BUILD)/8_place.odb
	$(call stage,ci_checks)
	CHECK_DB=$(BUILD)/8_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps on the placed database
early: $(BUILD)/8_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/8_place.odb

clean-flow:
	rm -rf $(BUILD)

# Function checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Four-state reset check on the synthesized netlist
fourstate: $(BUILD)/synth.v
	tests/fourstate/run_fourstate.sh $(BUILD)/synth.v $(BUILD)/fourstate

# Show that the four-state check fails on an undriven output
fourstate-fault: $(BUILD)/synth.v
	sed 's/\.Q(fused_valid)/.Q()/' $(BUILD)/synth.v > $(BUILD)/synth_undriven.v
	! tests/fourstate/run_fourstate.sh $(BUILD)/synth_undriven.v $(BUILD)/fourstate_fault

# Supply feed points for sign-off, committed with this generator
power-sources: $(BUILD)/5_pdn.odb
	SOURCES_DB=$(BUILD)/5_pdn.odb SOURCES_FILE=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Hand-off views, each corner's timing view in a session of its own
VIEW_CORNERS := slow typ fast
views: $(BUILD)/13_final.odb
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	cp $(BUILD)/13_final.gds $(BUILD)/views/

# Clock trees, floorplan and reset state of the final layout
clock-report: $(BUILD)/13_final.odb
	CLOCK_DB=$(BUILD)/13_final.odb CLOCK_SPEF=$(BUILD)/13_final.spef $(OPENROAD) scripts/clock_report.tcl

check-final: $(BUILD)/13_final.odb
	CHECK_DB=$(BUILD)/13_final.odb $(OPENROAD) scripts/check_floorplan.tcl

fourstate-final: $(BUILD)/13_final.odb
	tests/fourstate/run_fourstate.sh $(BUILD)/13_final.v $(BUILD)/fourstate_final

# Whole sign-off from a clean checkout
# The command judges every check. The project's own scripts then cover scan
# shift, reset state, clock advance and skew, and the floorplan targets.
signoff: $(BUILD)/13_final.gds
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k views clock-report check-final fourstate-final scan-shift || status=1; \
	exit $$status

# Scan shift through every chain of the final netlist
$(BUILD)/7_stitch.v: $(BUILD)/7_stitch.odb tests/scan/write_netlist.tcl
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl

scan-shift: $(BUILD)/13_final.odb
	tests/scan/run_scan_shift.sh $(BUILD)/13_final.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift

# Show that the shift simulation fails on a cut chain
scan-shift-fault: $(BUILD)/7_stitch.v
	sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $< > $(BUILD)/7_stitch_broken.v
	! cmp -s $< $(BUILD)/7_stitch_broken.v
	! tests/scan/run_scan_shift.sh $(BUILD)/7_stitch_broken.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift_fault

# Show that the chain check fails on swapped chain ends
check-chains-fault: $(BUILD)/8_place.odb
	CHECK_DB=$< BROKEN_DB=$(BUILD)/broken_chain.odb $(OPENROAD) tests/cases/break_chain.tcl
	! CHECK_DB=$(BUILD)/broken_chain.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/broken_chain.log
	grep -F "check: FAIL chain 0 from scan_in[0] ends at scan_out[1]" $(BUILD)/logs/broken_chain.log

# Everything that every landing runs
ci: function ci-flow early check-floorplan-fault check-chains-fault fourstate fourstate-fault
	@echo "ci: function, flow gate, early sign-off, floorplan fault, chain fault, four-state and its fault"
	@echo "7 passed, 0 failed"

.PHONY: function fourstate fourstate-fault ci scan-shift scan-shift-fault check-chains-fault views clock-report check-final fourstate-final signoff power-sources
