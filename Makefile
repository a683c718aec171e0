# vce build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim/sim.mk

DESIGN := vce
BUILD := build/$(DESIGN)
LANES ?= 2
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/vce_func.sdc constraints/vce_scan.sdc
SDC_SHIFT ?= constraints/vce_shift.sdc constraints/vce_scan.sdc
FLOW := flow/config.tcl flow/setup.tcl flow/scan.tcl
NEIGHBORS := $(wildcard flow/neighbors/*.txt)

export PDK_ROOT FLOW_HOME

# Rewrite a stage's stamp only when the checksums of its inputs or settings change
stamp = mkdir -p $(@D) && { sha256sum $(1); echo "settings $(2)"; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

.PHONY: all synth floorplan place timing congestion equiv-synth equiv-place check-floorplan check-floorplan-bad \
	pictures ci print-tools clean FORCE

all: place check-floorplan pictures

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(call stamp,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,LANES=$(LANES) THREADS=$(THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) LANES=$(LANES) RTL_FILES="$(RTL)" SYNTH_SDC="$(SDC_FUNC)" \
	    $(call synth_run,$(@D)) 2>&1 | tee $(@D)/synth.log
	scripts/count_cells.py $@ | tee $(@D)/cells.txt

synth: $(BUILD)/synth/$(DESIGN).v

# Floorplan, pins, scan flops and power grid
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@$(call stamp,$< $(SDC_FUNC) $(FLOW) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(NEIGHBORS) tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_OUT=$(@D) NETLIST=$(BUILD)/synth/$(DESIGN).v SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),floorplan,flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# Placement with the scan chains
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(call stamp,$< $(SDC_FUNC) $(FLOW) flow/place.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	STAGE_OUT=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),place,flow/place.tcl)

place: $(BUILD)/place/$(DESIGN).odb

# Timing of the placed design in both modes, and its global routing
timing: $(BUILD)/place/$(DESIGN).odb
	for mode in func shift; do \
	    STAGE_DB=$< TIMING_MODE=$$mode SDC_FILES="$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT))" \
	        $(call pnr_run,$(BUILD)/place,timing_$$mode,flow/report.tcl) || exit 1; \
	done

congestion: $(BUILD)/place/$(DESIGN).odb
	STAGE_DB=$< SDC_FILES="$(SDC_FUNC)" $(call pnr_run,$(BUILD)/place,congestion,flow/congestion.tcl)

# Equivalence of the synthesized and the placed netlist with the RTL
equiv-synth: $(BUILD)/synth/$(DESIGN).v
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $< --stages $(BUILD)/synth/stages \
	    --out $(BUILD)/equiv/synth

equiv-place: $(BUILD)/place/$(DESIGN).odb
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $(BUILD)/place/$(DESIGN).v \
	    --stages $(BUILD)/synth/stages --out $(BUILD)/equiv/place --scan

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@tests/cases/check_floorplan_bad/run.sh $(BUILD)/place/$(DESIGN).def $(BUILD)/check_bad

# Pictures
pictures: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/place/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_WIRES=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

# Integration checks
ci:
	scripts/ci.sh

print-tools:
	@echo $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

clean:
	rm -rf $(BUILD)

FORCE:
