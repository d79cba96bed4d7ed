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

.PHONY: unit-breakdown synth floorplan macros pins scan pdn global-place stitch place cts global-route route repair final gds image congestion \
  eco-place eco-route eco-final eco-gds eco \
  check-floorplan check-floorplan-fault check-spares check-spares-fault ci-flow early clean-flow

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
INPUTS_stitch := flow/stitch.tcl flow/spares.tcl flow/input_diodes.tcl $(FLOW_COMMON)
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_cts := flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_global_route := flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_detail_route := flow/detail_route.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_repair := flow/repair.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_final := flow/final.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)
INPUTS_gds := flow/gds.sh
ECO_CONSTRAINTS := $(wildcard constraints/eco/*.sdc)
INPUTS_eco_place := flow/eco_place.tcl flow/eco_common.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CONSTRAINTS)
INPUTS_eco_route := flow/eco_route.py flow/eco_load.tcl $(FLOW_COMMON)
INPUTS_eco_final := flow/eco_final.tcl flow/eco_common.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CONSTRAINTS)
INPUTS_eco_gds := flow/gds.sh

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
	flow/gds.sh $(BUILD) 13_final

# Interface ECO on the final database
eco-place: $(BUILD)/14_eco_place.odb
eco-route: $(BUILD)/15_eco_route.odb
eco-final: $(BUILD)/16_eco_final.odb
eco-gds: $(BUILD)/16_eco_final.gds
eco: eco-gds

$(BUILD)/14_eco_place.odb: $(BUILD)/13_final.odb $(BUILD)/inputs/eco_place.md5
	$(call stage,eco_place)

# Route in a scratch session that holds every other wire, then read the result
$(BUILD)/15_eco_route.odb: $(BUILD)/14_eco_place.odb $(BUILD)/inputs/eco_route.md5
	mkdir -p $(BUILD)/logs
	openroad -python -exit -threads $(FLOW_THREADS) -log $(BUILD)/logs/eco_route.log flow/eco_route.py
	$(call stage,eco_load)

$(BUILD)/16_eco_final.odb: $(BUILD)/15_eco_route.odb $(BUILD)/inputs/eco_final.md5
	$(call stage,eco_final)

$(BUILD)/16_eco_final.gds: $(BUILD)/16_eco_final.odb $(BUILD)/inputs/eco_gds.md5
	flow/gds.sh $(BUILD) 16_eco_final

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
	CHECK_DB=$(BUILD)/8_place.odb $(OPENROAD) scripts/check_spares.tcl

# Spare cells and input diodes, placed and final
check-spares: $(BUILD)/8_place.odb $(BUILD)/13_final.odb $(BUILD)/16_eco_final.odb
	for db in $^; do \
	  CHECK_DB=$$db $(OPENROAD) scripts/check_spares.tcl || exit 1; done

# Show that the spare check fails on a broken group and a missing diode
check-spares-fault: $(BUILD)/8_place.odb
	START_DB=$(BUILD)/8_place.odb FAULT_DB=$(BUILD)/broken_spares.odb $(OPENROAD) tests/cases/break_spares.tcl
	! CHECK_DB=$(BUILD)/broken_spares.odb $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/logs/check_spares_fault.log
	grep -q "spare_0_0_nand2_a is not dont_touch" $(BUILD)/logs/check_spares_fault.log
	grep -q "spare_1_1_mux2/S is not tied low" $(BUILD)/logs/check_spares_fault.log
	grep -q "input clk has no diode" $(BUILD)/logs/check_spares_fault.log
	@echo "check-spares-fault: the check failed on all three faults"

# Constraints and taps on the placed database
early: $(BUILD)/8_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/8_place.odb
	signoff validate $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --early $(BUILD)/8_place.odb

# Show that the ECO budgets bind: the base's 4.0 ns constraints fail them
eco-budget-fault: $(BUILD)/8_place.odb
	mkdir -p $(BUILD)/logs
	sed -e 's|"constraints/eco/func.sdc"|"constraints/func.sdc"|' $(ECO_CONFIG) > $(BUILD)/eco_base_budgets.toml
	! grep -F "constraints/eco/func.sdc" $(BUILD)/eco_base_budgets.toml
	! signoff run $(BUILD)/eco_base_budgets.toml --early $(BUILD)/8_place.odb > $(BUILD)/logs/eco_base_budgets.log
	grep -F "SIGNOFF FAIL" $(BUILD)/logs/eco_base_budgets.log

clean-flow:
	rm -rf $(BUILD)

# Function checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Four-state reset check on the synthesized netlist
# Cells and flip-flops by unit
unit-breakdown:
	mkdir -p $(BUILD)/units
	FLOW_BUILD=$(BUILD)/units RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/units/synth.log -c scripts/unit_breakdown.tcl
	$(PYTHON) scripts/unit_table.py $(BUILD)/units/unit_stat.txt | tee $(BUILD)/units/unit_table.txt

fourstate: $(BUILD)/synth.v
	tests/fourstate/run_fourstate.sh $(BUILD)/synth.v $(BUILD)/fourstate

# Show that the four-state check fails on an undriven output
fourstate-fault: $(BUILD)/synth.v
	sed 's/\.Q(fused_valid)/.Q()/' $(BUILD)/synth.v > $(BUILD)/synth_undriven.v
	! tests/fourstate/run_fourstate.sh $(BUILD)/synth_undriven.v $(BUILD)/fourstate_fault

# Supply feed points for sign-off, committed with this generator
power-sources: $(BUILD)/5_pdn.odb
	SOURCES_DB=$(BUILD)/5_pdn.odb SOURCES_FILE=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Hand-off views of both revisions, each corner's timing view in a session of its own
VIEW_CORNERS := slow typ fast
VIEW_INPUTS := flow/views.tcl flow/view_constraints.tcl flow/settings.tcl
STA := sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Views of one revision: name, database root, constraints folder
view_env = VIEW_REVISION=$(1) VIEW_DIR=$(BUILD)/views/$(1) VIEW_DB=$(2).odb VIEW_NETLIST=$(2).v \
  VIEW_SPEF=$(2) VIEW_GDS=$(2).gds
define write_views
mkdir -p $(BUILD)/logs $(BUILD)/views/$(1)
for corner in $(VIEW_CORNERS); do \
  $(call view_env,$(1),$(2)) VIEW_MODE=model VIEW_SDC=$(3)/func.sdc VIEW_CORNER=$$corner \
  $(OPENROAD) -log $(BUILD)/logs/views_$(1)_$$corner.log flow/views.tcl || exit 1; \
done
for mode in func shift; do \
  $(call view_env,$(1),$(2)) VIEW_MODE=$$mode VIEW_SDC=$(3)/$$mode.sdc VIEW_CORNER=slow \
  $(OPENROAD) -log $(BUILD)/logs/views_$(1)_$$mode.log flow/views.tcl || exit 1; \
done
endef

views: views-base views-eco
views-base: $(BUILD)/views/base/slice_compositor_shift.sdc
views-eco: $(BUILD)/views/eco/slice_compositor_shift.sdc

$(BUILD)/views/base/slice_compositor_shift.sdc: $(BUILD)/13_final.odb $(BUILD)/13_final.gds $(VIEW_INPUTS) $(CONSTRAINTS)
	$(call write_views,base,$(BUILD)/13_final,constraints)

$(BUILD)/views/eco/slice_compositor_shift.sdc: $(BUILD)/16_eco_final.odb $(BUILD)/16_eco_final.gds $(VIEW_INPUTS) \
  $(CONSTRAINTS) $(ECO_CONSTRAINTS)
	$(call write_views,eco,$(BUILD)/16_eco_final,constraints/eco)

views-metal: $(BUILD)/views/metal/slice_compositor_shift.sdc $(BUILD)/views/eco_metal/slice_compositor_shift.sdc

$(BUILD)/views/metal/slice_compositor_shift.sdc: $(BUILD)/17_metal.odb $(BUILD)/17_metal.gds $(VIEW_INPUTS) $(CONSTRAINTS)
	$(call write_views,metal,$(BUILD)/17_metal,constraints)

$(BUILD)/views/eco_metal/slice_compositor_shift.sdc: $(BUILD)/18_eco_metal.odb $(BUILD)/18_eco_metal.gds $(VIEW_INPUTS) \
  $(CONSTRAINTS) $(ECO_CONSTRAINTS)
	$(call write_views,eco_metal,$(BUILD)/18_eco_metal,constraints/eco)

# Views against their database and static timing
check_views = status=0; \
  CHECK_VIEWS=$(BUILD)/views/$(1) CHECK_REVISION=$(1) $(OPENROAD) scripts/check_views.tcl || status=1; \
  for corner in $(VIEW_CORNERS); do \
    CHECK_VIEWS=$(BUILD)/views/$(1) CHECK_REVISION=$(1) CHECK_CORNER=$$corner $(STA) scripts/check_views.tcl || status=1; \
  done; \
  exit $$status

check-views-metal: views-metal
	($(call check_views,metal)) && ($(call check_views,eco_metal))
check-views: check-views-base check-views-eco
check-views-base: views-base
	$(call check_views,base)
check-views-eco: views-eco
	$(call check_views,eco)

# Show that the view check fails on a missing pin, a moved arc and a driven clock port
check-views-fault: views-base
	GOOD_VIEWS=$(BUILD)/views/base BROKEN_VIEWS=$(BUILD)/views/broken tclsh tests/cases/break_views.tcl
	! CHECK_VIEWS=$(BUILD)/views/broken CHECK_REVISION=broken $(OPENROAD) scripts/check_views.tcl > $(BUILD)/logs/check_views_broken.log
	grep -F "check: FAIL pin fused_valid is missing from the abstract" $(BUILD)/logs/check_views_broken.log
	! CHECK_VIEWS=$(BUILD)/views/broken CHECK_REVISION=broken CHECK_CORNER=slow $(STA) scripts/check_views.tcl \
	  > $(BUILD)/logs/check_views_broken_slow.log
	grep -F "check: FAIL pix_frame setup rise" $(BUILD)/logs/check_views_broken_slow.log
	rm -rf $(BUILD)/views/driven && mkdir -p $(BUILD)/views/driven
	for path in $(abspath $(BUILD))/views/base/*; do ln -s $$path $(BUILD)/views/driven/; done
	rm $(BUILD)/views/driven/slice_compositor_slow.lib
	$(call view_env,driven,$(BUILD)/13_final) VIEW_KEEP_CLOCK_DRIVER=1 VIEW_MODE=model VIEW_SDC=constraints/func.sdc \
	  VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_driven_slow.log flow/views.tcl
	! CHECK_VIEWS=$(BUILD)/views/driven CHECK_REVISION=driven CHECK_CORNER=slow $(STA) scripts/check_views.tcl \
	  > $(BUILD)/logs/check_views_driven_slow.log
	grep -E "check: FAIL fused_[a-z]+(\[[0-9]+\])? clock-to-output" $(BUILD)/logs/check_views_driven_slow.log

# Clock trees, floorplan and reset state of the final layout
clock-report: $(BUILD)/13_final.odb
	CLOCK_DB=$(BUILD)/13_final.odb CLOCK_SPEF=$(BUILD)/13_final.spef $(OPENROAD) scripts/clock_report.tcl

check-final: $(BUILD)/13_final.odb
	CHECK_DB=$(BUILD)/13_final.odb $(OPENROAD) scripts/check_floorplan.tcl

fourstate-final: $(BUILD)/13_final.odb
	tests/fourstate/run_fourstate.sh $(BUILD)/13_final.v $(BUILD)/fourstate_final

# Interface ECO against the signed-off base
ECO_CONFIG ?= signoff/slice_compositor_eco.toml
ECO_DB := $(BUILD)/16_eco_final.odb

check-clock-wires: $(BUILD)/13_final.odb $(ECO_DB)
	START_DB=$(BUILD)/13_final.odb ECO_DB=$(ECO_DB) $(OPENROAD) scripts/check_clock_wires.tcl

check-eco-pins: $(BUILD)/13_final.odb $(ECO_DB)
	START_DB=$(BUILD)/13_final.odb ECO_DB=$(ECO_DB) $(OPENROAD) scripts/check_eco_pins.tcl

eco-disturbance: $(BUILD)/13_final.odb $(ECO_DB)
	START_DB=$(BUILD)/13_final.odb ECO_DB=$(ECO_DB) $(OPENROAD) scripts/eco_disturbance.tcl

check-eco-floorplan: $(ECO_DB)
	CHECK_REVISION=eco CHECK_DB=$(ECO_DB) $(OPENROAD) scripts/check_floorplan.tcl

eco-clock-report: $(ECO_DB)
	CLOCK_DB=$(ECO_DB) CLOCK_SPEF=$(BUILD)/16_eco_final.spef CLOCK_SDC=constraints/eco/func.sdc $(OPENROAD) scripts/clock_report.tcl

eco-fourstate: $(ECO_DB)
	tests/fourstate/run_fourstate.sh $(BUILD)/16_eco_final.v $(BUILD)/fourstate_eco

eco-scan-shift: $(ECO_DB)
	tests/scan/run_scan_shift.sh $(BUILD)/16_eco_final.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift_eco

check-eco: check-clock-wires check-eco-pins eco-disturbance check-eco-floorplan eco-clock-report eco-fourstate eco-scan-shift

# Show that the clock wire check fails on a moved segment, a missing wire and a moved sink
check-clock-wires-fault: $(BUILD)/13_final.odb
	mkdir -p $(BUILD)/logs
	CLOCK_FAULT=shift START_DB=$< FAULT_DB=$(BUILD)/clock_shift.odb $(OPENROAD) tests/cases/shift_clock_wire.tcl
	! START_DB=$< ECO_DB=$(BUILD)/clock_shift.odb $(OPENROAD) scripts/check_clock_wires.tcl > $(BUILD)/logs/clock_shift.log
	grep -F "wire differs, 1 shapes lost, 1 gained" $(BUILD)/logs/clock_shift.log
	CLOCK_FAULT=strip START_DB=$< FAULT_DB=$(BUILD)/clock_strip.odb $(OPENROAD) tests/cases/shift_clock_wire.tcl
	! START_DB=$< ECO_DB=$(BUILD)/clock_strip.odb $(OPENROAD) scripts/check_clock_wires.tcl
	! START_DB=$(BUILD)/clock_strip.odb ECO_DB=$< $(OPENROAD) scripts/check_clock_wires.tcl > $(BUILD)/logs/clock_strip.log
	grep -F "has no wire in the start database" $(BUILD)/logs/clock_strip.log
	CLOCK_FAULT=sink START_DB=$< FAULT_DB=$(BUILD)/clock_sink.odb $(OPENROAD) tests/cases/shift_clock_wire.tcl
	! START_DB=$< ECO_DB=$(BUILD)/clock_sink.odb $(OPENROAD) scripts/check_clock_wires.tcl

# Show that the pin checks fail on misplaced fused pins and a moved port
check-eco-pins-fault: $(BUILD)/13_final.odb
	mkdir -p $(BUILD)/logs
	PIN_FAULT=east START_DB=$< FAULT_DB=$(BUILD)/pins_east.odb $(OPENROAD) tests/cases/move_fused_pin.tcl
	! START_DB=$< ECO_DB=$(BUILD)/pins_east.odb $(OPENROAD) scripts/check_eco_pins.tcl > $(BUILD)/logs/pins_east.log
	grep -F "outside the channel" $(BUILD)/logs/pins_east.log
	! CHECK_REVISION=eco CHECK_DB=$(BUILD)/pins_east.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/pins_east_floorplan.log
	grep -F "check: FAIL pins off their sides" $(BUILD)/logs/pins_east_floorplan.log
	PIN_FAULT=swap START_DB=$< FAULT_DB=$(BUILD)/pins_swap.odb $(OPENROAD) tests/cases/move_fused_pin.tcl
	! START_DB=$< ECO_DB=$(BUILD)/pins_swap.odb $(OPENROAD) scripts/check_eco_pins.tcl > $(BUILD)/logs/pins_swap.log
	grep -F "out of order west to east" $(BUILD)/logs/pins_swap.log
	PIN_FAULT=other START_DB=$< FAULT_DB=$(BUILD)/pins_other.odb $(OPENROAD) tests/cases/move_fused_pin.tcl
	! START_DB=$< ECO_DB=$(BUILD)/pins_other.odb $(OPENROAD) scripts/check_eco_pins.tcl > $(BUILD)/logs/pins_other.log
	grep -F "other ports differ: rst_n" $(BUILD)/logs/pins_other.log

# Show that the disturbance count fails on 801 cells and on a moved flip-flop
eco-disturbance-fault: $(BUILD)/13_final.odb
	mkdir -p $(BUILD)/logs
	MOVE_KIND=mixed MOVE_COUNT=801 START_DB=$< FAULT_DB=$(BUILD)/moved_cells.odb $(OPENROAD) tests/cases/move_cells.tcl
	! START_DB=$< ECO_DB=$(BUILD)/moved_cells.odb $(OPENROAD) scripts/eco_disturbance.tcl > $(BUILD)/logs/moved_cells.log
	grep -F "check: FAIL 801 standard cells added, resized or moved, limit 800" $(BUILD)/logs/moved_cells.log
	MOVE_KIND=sequential MOVE_COUNT=1 START_DB=$< FAULT_DB=$(BUILD)/moved_flop.odb $(OPENROAD) tests/cases/move_cells.tcl
	! START_DB=$< ECO_DB=$(BUILD)/moved_flop.odb $(OPENROAD) scripts/eco_disturbance.tcl > $(BUILD)/logs/moved_flop.log
	grep -F "sequential cells changed" $(BUILD)/logs/moved_flop.log

eco-faults: check-clock-wires-fault check-eco-pins-fault eco-disturbance-fault

.PHONY: check-clock-wires check-eco-pins eco-disturbance check-eco-floorplan eco-clock-report eco-fourstate eco-scan-shift check-eco \
  check-clock-wires-fault check-eco-pins-fault eco-disturbance-fault eco-faults

# Held fused pixel: release 1.2 on both 1.1 revisions
# The patched copy of the RTL and bench stands in build/metal, where its
# sign-off configurations expect it, whatever the build folder.
METAL_SOURCE := build/metal
METAL_SYNTH := build/metal_synth
METAL_CONFIG ?= signoff/slice_compositor_metal.toml
ECO_METAL_CONFIG ?= signoff/slice_compositor_eco_metal.toml
BASE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
METAL_SOURCE_INPUTS := eco/rtl.patch eco/bench.patch scripts/metal_source.py design.json $(BASE_RTL_FILES) tb/slice_compositor_tb.sv
INPUTS_metal := flow/metal.tcl flow/metal_common.tcl flow/eco_common.tcl scripts/base_layers.tcl \
  eco/base_layers_13_final.txt eco/base_layers_16_eco_final.txt $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CONSTRAINTS)
INPUTS_metal_route := flow/metal_route.py flow/metal_load.tcl $(FLOW_COMMON)
INPUTS_metal_final := flow/metal_final.tcl flow/metal_common.tcl flow/eco_common.tcl flow/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CONSTRAINTS)

metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_SYNTH)/synth.v
metal: $(BUILD)/17_metal.gds $(BUILD)/18_eco_metal.gds

# The copy's stamp lies beside it, since a resynthesis runs with another build folder
$(METAL_SOURCE).md5: FORCE
	@mkdir -p $(dir $@)
	@cat $(METAL_SOURCE_INPUTS) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched copy changed"; fi

$(METAL_SOURCE)/design.json: $(METAL_SOURCE).md5
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < eco/bench.patch
	$(PYTHON) scripts/metal_source.py design.json $(METAL_SOURCE) > $@.new && mv $@.new $@

$(METAL_SYNTH).md5: FORCE
	@mkdir -p $(dir $@)
	@cat flow/synth.tcl flow/settings.tcl $(METAL_SOURCE_INPUTS) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the resynthesis changed"; fi

$(METAL_SYNTH)/synth.v: $(METAL_SOURCE)/design.json $(METAL_SYNTH).md5
	mkdir -p $(METAL_SYNTH)/logs
	FLOW_BUILD=$(METAL_SYNTH) RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))')" \
	  yosys -q -l $(METAL_SYNTH)/logs/synth.log -c flow/synth.tcl

# Hold the start to the taped-out base layers, then change the netlist
# metal_stage: stage, start, constraints
define metal_stage
$(BUILD)/$(1)_edit.def: $(BUILD)/$(2).odb $(BUILD)/inputs/metal.md5
	mkdir -p $(BUILD)/logs
	BASE_MODE=check BASE_DB=$(BUILD)/$(2).odb BASE_DIGEST=eco/base_layers_$(2).txt \
	  $(OPENROAD) -log $(BUILD)/logs/$(1)_base_layers.log scripts/base_layers.tcl
	METAL_START=$(2) METAL_STAGE=$(1) METAL_SDC=$(3) $(OPENROAD) -log $(BUILD)/logs/$(1).log flow/metal.tcl

# Route the changed nets alone, then read the result
$(BUILD)/$(1)_route.odb: $(BUILD)/$(1)_edit.def $(BUILD)/inputs/metal_route.md5
	METAL_STAGE=$(1) METAL_PASS=route openroad -python -exit -threads $(FLOW_THREADS) -log $(BUILD)/logs/$(1)_route.log flow/metal_route.py
	METAL_STAGE=$(1) METAL_PASS=lift openroad -python -exit -threads $(FLOW_THREADS) -log $(BUILD)/logs/$(1)_lift.log flow/metal_route.py
	METAL_STAGE=$(1) $(OPENROAD) -log $(BUILD)/logs/$(1)_load.log flow/metal_load.tcl

$(BUILD)/$(1).odb: $(BUILD)/$(1)_route.odb $(BUILD)/inputs/metal_final.md5
	METAL_STAGE=$(1) METAL_SDC=$(3) $(OPENROAD) -log $(BUILD)/logs/$(1)_final.log flow/metal_final.tcl

$(BUILD)/$(1).gds: $(BUILD)/$(1).odb $(BUILD)/inputs/gds.md5
	flow/gds.sh $(BUILD) $(1)
endef
$(eval $(call metal_stage,17_metal,13_final,constraints/func.sdc))
$(eval $(call metal_stage,18_eco_metal,16_eco_final,constraints/eco/func.sdc))

# Project checks of a metal revision against its start
# metal_checks: stage, start, constraints, floorplan revision
define metal_checks
check-$(1): $(BUILD)/$(1).odb
	CHECK_DB=$(BUILD)/$(1).odb SPARES_USED=$(BUILD)/$(1).spares $(OPENROAD) scripts/check_metal_spares.tcl
	START_DB=$(BUILD)/$(2).odb CHECK_DB=$(BUILD)/$(1).odb CHANGED_NETS=$(BUILD)/$(1).nets $(OPENROAD) scripts/check_held_wires.tcl
	START_DB=$(BUILD)/$(2).odb ECO_DB=$(BUILD)/$(1).odb $(OPENROAD) scripts/check_clock_wires.tcl
	REFERENCE_DB=$(BUILD)/$(2).odb CHECK_DB=$(BUILD)/$(1).odb $(OPENROAD) scripts/compare_pins.tcl
	CHECK_REVISION=$(4) CHECK_DB=$(BUILD)/$(1).odb $(OPENROAD) scripts/check_floorplan.tcl
	CLOCK_DB=$(BUILD)/$(1).odb CLOCK_SPEF=$(BUILD)/$(1).spef CLOCK_SDC=$(3) $(OPENROAD) scripts/clock_report.tcl
	tests/fourstate/run_fourstate.sh $(BUILD)/$(1).v $(BUILD)/fourstate_$(1)
	tests/scan/run_scan_shift.sh $(BUILD)/$(1).v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift_$(1)
	tests/scan/run_scan_return.sh $(BUILD)/$(1).v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_return_$(1)
endef
$(eval $(call metal_checks,17_metal,13_final,constraints/func.sdc,base))
$(eval $(call metal_checks,18_eco_metal,16_eco_final,constraints/eco/func.sdc,eco))
check-metal: check-17_metal check-18_eco_metal

# Show that the metal checks fail on bad inputs
# The scan return test must fail on the 1.1 base netlist, whose output falls
# to 0 after the shift. The digest fault is judged against a digest of this build's own start, so
# that a rebuild that differs from the release cannot fail it for another
# reason.
metal-faults: $(BUILD)/13_final.odb
	mkdir -p $(BUILD)/logs
	BASE_MODE=write BASE_DB=$< BASE_DIGEST=$(BUILD)/base_layers_start.txt BASE_SOURCE="this build's 13_final" \
	  $(OPENROAD) scripts/base_layers.tcl
	BASE_FAULT=move START_DB=$< FAULT_DB=$(BUILD)/moved_base_cell.odb $(OPENROAD) tests/cases/move_base_cell.tcl
	! BASE_DB=$(BUILD)/moved_base_cell.odb BASE_DIGEST=$(BUILD)/base_layers_start.txt \
	  $(OPENROAD) scripts/base_layers.tcl > $(BUILD)/logs/moved_base_cell.log
	grep -F "FAIL sha256_other" $(BUILD)/logs/moved_base_cell.log
	SPARES_FAULT=tie START_DB=$< FAULT_DB=$(BUILD)/spares_tie.odb SPARES_LIST=$(BUILD)/spares_tie.list \
	  $(OPENROAD) tests/cases/break_metal_spares.tcl
	! CHECK_DB=$(BUILD)/spares_tie.odb SPARES_USED=$(BUILD)/spares_tie.list \
	  $(OPENROAD) scripts/check_metal_spares.tcl > $(BUILD)/logs/spares_tie.log
	grep -F "FAIL unused spare input spare_2_19_nand2_a/A is floating" $(BUILD)/logs/spares_tie.log
	SPARES_FAULT=floating START_DB=$< FAULT_DB=$(BUILD)/spares_floating.odb SPARES_LIST=$(BUILD)/spares_floating.list \
	  $(OPENROAD) tests/cases/break_metal_spares.tcl
	! CHECK_DB=$(BUILD)/spares_floating.odb SPARES_USED=$(BUILD)/spares_floating.list \
	  $(OPENROAD) scripts/check_metal_spares.tcl > $(BUILD)/logs/spares_floating.log
	grep -F "FAIL used spare input spare_2_19_mux2/S is floating" $(BUILD)/logs/spares_floating.log
	HELD_FAULT=shift START_DB=$< FAULT_DB=$(BUILD)/held_shift.odb FAULT_NETS=$(BUILD)/held_shift.nets \
	  $(OPENROAD) tests/cases/shift_held_wire.tcl
	: > $(BUILD)/no_nets.txt
	! START_DB=$< CHECK_DB=$(BUILD)/held_shift.odb CHANGED_NETS=$(BUILD)/no_nets.txt \
	  $(OPENROAD) scripts/check_held_wires.tcl > $(BUILD)/logs/held_shift.log
	grep -F "wire differs, 1 shapes lost, 1 gained" $(BUILD)/logs/held_shift.log
	HELD_FAULT=pin START_DB=$< FAULT_DB=$(BUILD)/held_pin.odb FAULT_NETS=$(BUILD)/held_pin.nets \
	  $(OPENROAD) tests/cases/shift_held_wire.tcl
	! START_DB=$< CHECK_DB=$(BUILD)/held_pin.odb CHANGED_NETS=$(BUILD)/no_nets.txt \
	  $(OPENROAD) scripts/check_held_wires.tcl > $(BUILD)/logs/held_pin.log
	grep -F "pins differ" $(BUILD)/logs/held_pin.log
	! tests/scan/run_scan_return.sh $(BUILD)/13_final.v $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_return_13_final \
	  > $(BUILD)/logs/scan_return_13_final.log
	grep -F "scan_return: FAIL step 3" $(BUILD)/logs/scan_return_13_final.log
	@echo "metal-faults: the digest, spares, held wire and scan return checks failed on their faults"

.PHONY: metal-source metal-synth metal function-metal check-17_metal check-18_eco_metal check-metal metal-faults

# Function of the patched copy: bench, extra runs, coverage and mutants
FUNCTION_JOBS ?= 4
function-metal: $(METAL_SOURCE)/design.json
	$(PYTHON) model/compositor_model.py --self-test
	$(PYTHON) model/make_cases.py --self-test
	signoff run $(METAL_CONFIG) --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS) --out $(BUILD)/signoff_function_metal

# Whole sign-off of all four configurations from a clean checkout
# The command judges every check of each configuration, one after the other,
# while the project's own scripts run beside it: scan shift, reset state,
# clock advance and skew, the floorplan targets and the views of both
# revisions, the ECO's clock wires, pins and disturbance against the base,
# and the metal revisions' spares, held wires, pins, scan return and their
# faults. Give SIGNOFF_FLAGS="--record" to write the figures, and run
# "signoff run ... --release" on each configuration after it.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
# Pins and outline against release 1.0
# Release 1.0 is rebuilt up to its pins from its own commit.
REFERENCE_COMMIT := 6a23929
REFERENCE := $(abspath $(BUILD))/reference
$(REFERENCE)/flow/3_pins.odb:
	rm -rf $(REFERENCE)/source && mkdir -p $(REFERENCE)/source
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE)/source
	$(MAKE) -C $(REFERENCE)/source pins BUILD=$(REFERENCE)/flow FLOW_THREADS=$(FLOW_THREADS)

compare-pins: $(REFERENCE)/flow/3_pins.odb $(BUILD)/13_final.odb $(BUILD)/16_eco_final.odb
	REFERENCE_DB=$(REFERENCE)/flow/3_pins.odb CHECK_DB=$(BUILD)/13_final.odb $(OPENROAD) scripts/compare_pins.tcl

# Show that the comparison fails on the ECO's moved fused pins
compare-pins-fault: $(REFERENCE)/flow/3_pins.odb $(BUILD)/16_eco_final.odb
	! REFERENCE_DB=$(REFERENCE)/flow/3_pins.odb CHECK_DB=$(BUILD)/16_eco_final.odb $(OPENROAD) scripts/compare_pins.tcl > $(BUILD)/logs/compare_pins_fault.log
	grep -q "compare: FAIL fused_valid differs" $(BUILD)/logs/compare_pins_fault.log
	@echo "compare-pins-fault: the comparison failed on the moved fused pins"

# Extra DRC rules on the final layouts
# The rules run on one core for hours at this size, so they run once a
# release, each revision alone, from a copy of its configuration without
# extra_rules = false. Their decks take up to 7 GB each, so nothing else
# runs beside them: with a sign-off beside them the memory ran out.
EXTRA_DRC := $(BUILD)/extra_drc
define extra_drc
mkdir -p $(EXTRA_DRC)
for config in $(1); do \
  name=$$(basename $$config .toml)_extra_drc; \
  sed '/^extra_rules = false$$/d' $$config > $(EXTRA_DRC)/$$name.toml; \
  start=$$(date +%s); \
  signoff run $(EXTRA_DRC)/$$name.toml --only drc -j $(SIGNOFF_CORES) --out $(EXTRA_DRC)/$$name > $(EXTRA_DRC)/$$name.log 2>&1; \
  echo "extra-drc: $$name exit $$? after $$(( $$(date +%s) - start )) s" | tee -a $(EXTRA_DRC)/summary.txt; \
done
endef

extra-drc: $(BUILD)/13_final.gds $(BUILD)/16_eco_final.gds
	$(call extra_drc,$(SIGNOFF_CONFIG) $(ECO_CONFIG))

extra-drc-metal: $(BUILD)/17_metal.gds $(BUILD)/18_eco_metal.gds $(METAL_SOURCE)/design.json
	$(call extra_drc,$(METAL_CONFIG) $(ECO_METAL_CONFIG))

signoff: $(BUILD)/13_final.gds $(BUILD)/16_eco_final.gds $(BUILD)/17_metal.gds $(BUILD)/18_eco_metal.gds $(METAL_SYNTH)/synth.v
	mkdir -p $(BUILD)/logs
	status=0; \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo "signoff: base exit $$?"; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo "signoff: eco exit $$?"; \
	  signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo "signoff: metal exit $$?"; \
	  signoff run $(ECO_METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo "signoff: eco_metal exit $$?" ) \
	  > $(BUILD)/logs/signoff.log 2>&1 & runs=$$!; \
	$(MAKE) -k views check-views clock-report check-final fourstate-final scan-shift check-eco check-spares compare-pins compare-pins-fault \
	  check-metal metal-faults views-metal check-views-metal || status=1; \
	wait $$runs; \
	cat $(BUILD)/logs/signoff.log; \
	for run in base eco metal eco_metal; do grep -qx "signoff: $$run exit 0" $(BUILD)/logs/signoff.log || status=1; done; \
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
ci: function ci-flow early eco-budget-fault check-floorplan-fault check-spares-fault check-chains-fault fourstate fourstate-fault function-metal
	@echo "ci: passed $^"

.PHONY: function fourstate fourstate-fault ci eco-budget-fault scan-shift scan-shift-fault check-chains-fault views views-base views-eco check-views check-views-base check-views-eco check-views-fault clock-report check-final fourstate-final signoff power-sources
