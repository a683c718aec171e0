# vce build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim/sim.mk
include tb/formal/formal.mk

DESIGN := vce
LANES ?= 2
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Speed grade: empty for the 120 MHz base, 150 for the 150 MHz grade (make GRADE=150 ...)
# A grade has its own build folder, functional constraints and flow settings; the shift mode
# runs at 25 MHz in both.
GRADE ?=

# Revision: empty for the released base, B for revision B with spare cells (make REVISION=B ...),
# S for the small-outline derivative vce_s (make REVISION=S ...), C for revision C, laid out for
# power and area (make REVISION=C ...), W for the wide-window derivative vce_w on 1024 x 64
# SRAMs (make REVISION=W ...)
# Revision B is the 120 MHz base's netlist and constraints in a build folder of its own, with
# the flow settings of flow/revision_b.tcl. The derivative is revision B in the chip's smaller
# slot, with flow/derivative_s.tcl read after revision B's settings. Revision C is revision B
# laid out again with flow/revision_c.tcl, which reads revision B's settings. The wide-window
# derivative is revision C with a 64-tone window, laid out with flow/revision_w.tcl, which reads
# revision C's settings.
REVISION ?=
ifneq ($(filter B S C W,$(REVISION)),)
ifneq ($(GRADE),)
$(error REVISION=$(REVISION) has no speed grade)
endif
BUILD ?= build/$(DESIGN)_$(shell echo $(REVISION) | tr A-Z a-z)
else ifneq ($(REVISION),)
$(error REVISION is empty, B, S, C or W, not $(REVISION))
endif

# Revision C synthesizes the copy of the frozen RTL that eco/gating.mk patches with clock gates
ifeq ($(REVISION),C)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_c.json"))["files"]))')
endif

# The wide-window derivative synthesizes the copy that the gating and window patches change
ifeq ($(REVISION),W)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_w.json"))["files"]))')
endif

ifeq ($(GRADE),)
BUILD ?= build/$(DESIGN)
SDC_FUNC ?= constraints/vce_func.sdc constraints/vce_scan.sdc
SDC_SYNTH ?= $(SDC_FUNC)
SDC_SHIFT ?= constraints/vce_shift.sdc constraints/vce_scan.sdc
CORE_PERIOD := 8.333
GRADE_SETTINGS :=
else ifeq ($(GRADE),150)
BUILD ?= build/$(DESIGN)_150
SDC_FUNC ?= constraints/vce_150_func.sdc constraints/vce_scan.sdc
SDC_SYNTH ?= $(SDC_FUNC) constraints/vce_150_synth.sdc
SDC_SHIFT ?= constraints/vce_150_shift.sdc constraints/vce_scan.sdc
CORE_PERIOD := 6.667
GRADE_SETTINGS := flow/grade_150.tcl
else
$(error GRADE is empty or 150, not $(GRADE))
endif
ifeq ($(REVISION),B)
GRADE_SETTINGS := flow/revision_b.tcl
endif
ifeq ($(REVISION),S)
GRADE_SETTINGS := flow/derivative_s.tcl
endif
ifeq ($(REVISION),C)
GRADE_SETTINGS := flow/revision_c.tcl
endif
ifeq ($(REVISION),W)
GRADE_SETTINGS := flow/revision_w.tcl
endif
export GRADE_SETTINGS
FLOW := flow/config.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl $(GRADE_SETTINGS) \
	$(if $(filter S C W,$(REVISION)),flow/revision_b.tcl) $(if $(filter W,$(REVISION)),flow/revision_c.tcl)
NEIGHBORS := $(wildcard flow/neighbors/*.txt)
LAYOUT_FLOW := $(FLOW) $(wildcard $(PNR_HOOKS)/*.tcl)

export PDK_ROOT FLOW_HOME

# Leave no half-written file behind a failed step
.DELETE_ON_ERROR:

# Rewrite a stage's stamp only when the checksums of its inputs or settings change
stamp = mkdir -p $(@D) && { sha256sum $(1); echo "settings $(2)"; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

# A stage's constraint files and the project's files that they source
sdc_inputs = $(1) $(shell sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $(1))

.PHONY: congestion-map grade-figures sram-report grade-plan-timing all synth floorplan place clock global-route route route-repair final gds timing congestion equiv-synth equiv-place equiv-final \
	check-floorplan check-floorplan-bad check-clock-latency check-clock-latency-bad check-tm2 check-tm2-bad \
	signoff signoff-quick pictures ci print-tools clean FORCE

all: gds handoff check-floorplan check-clock-latency check-tm2 check-handoff pictures

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(call stamp,$(RTL) $(call sdc_inputs,$(SDC_SYNTH)) $(SYNTH_SCRIPT) tools/tools.mk,LANES=$(LANES) THREADS=$(THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) LANES=$(LANES) RTL_FILES="$(RTL)" SYNTH_SDC="$(SDC_SYNTH)" \
	    $(call synth_run,$(@D)) 2>&1 | tee $(@D)/synth.log
	scripts/count_cells.py $@ | tee $(@D)/cells.txt

synth: $(BUILD)/synth/$(DESIGN).v

# Floorplan, pins, scan flops and power grid
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(FLOW) flow/floorplan.tcl flow/floorplan_columns.tcl \
	    flow/floorplan_row.tcl flow/pins.tcl flow/pdn.tcl $(NEIGHBORS) tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	STAGE_OUT=$(@D) NETLIST=$(BUILD)/synth/$(DESIGN).v SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),floorplan,flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# Placement with the scan chains
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(FLOW) flow/place.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	STAGE_OUT=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),place,flow/place.tcl)

place: $(BUILD)/place/$(DESIGN).odb

# Clock trees, with setup and hold repaired at both corners
$(BUILD)/clock/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(LAYOUT_FLOW) flow/clock.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/clock/$(DESIGN).odb: $(BUILD)/clock/inputs.sha
	STAGE_OUT=$(@D) PLACE_DB=$(BUILD)/place/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),clock,flow/clock.tcl)

clock: $(BUILD)/clock/$(DESIGN).odb

# Global routing, with repair on its wires and antenna diodes
$(BUILD)/global_route/inputs.sha: $(BUILD)/clock/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(LAYOUT_FLOW) flow/global_route.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/global_route/inputs.sha
	STAGE_OUT=$(@D) CLOCK_DB=$(BUILD)/clock/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),global_route,flow/global_route.tcl)

global-route: $(BUILD)/global_route/$(DESIGN).odb

# Detailed routing
$(BUILD)/route/inputs.sha: $(BUILD)/global_route/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(LAYOUT_FLOW) flow/route.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	STAGE_OUT=$(@D) GLOBAL_ROUTE_DB=$(BUILD)/global_route/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),route,flow/route.tcl)

route: $(BUILD)/route/$(DESIGN).odb

# Repair of what misses on the extracted wires
$(BUILD)/route_repair/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_FUNC)) $(LAYOUT_FLOW) flow/route_repair.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/route_repair/$(DESIGN).odb: $(BUILD)/route_repair/inputs.sha
	STAGE_OUT=$(@D) ROUTED_DB=$(BUILD)/route/$(DESIGN).odb SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(@D),route_repair,flow/route_repair.tcl)

route-repair: $(BUILD)/route_repair/$(DESIGN).odb

# Fillers, final database, DEF, netlist and parasitics
$(BUILD)/final/inputs.sha: $(BUILD)/route_repair/$(DESIGN).odb FORCE
	@$(call stamp,$< $(LAYOUT_FLOW) flow/finish.tcl tools/tools.mk,THREADS=$(THREADS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	STAGE_OUT=$(@D) ROUTED_DB=$(BUILD)/route_repair/$(DESIGN).odb \
	    $(call pnr_run,$(@D),finish,flow/finish.tcl)

final: $(BUILD)/final/$(DESIGN).odb

# GDS, merged from the kit's cell layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(if $(filter W,$(REVISION)),RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
PYTHON ?= python3

merge_gds = $(PYTHON) flow/merge_gds.py --def $(1) --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --gds $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_VIEWS)/sg13g2_sram/gds/$(SRAM).gds \
	    --out $(2)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/merge_gds.py
	$(call merge_gds,$(BUILD)/final/$(DESIGN).def,$@) 2>&1 | tee $(BUILD)/final/merge_gds.log

gds: $(BUILD)/final/$(DESIGN).gds

# Hand-off views, own checks and the ECO revision
include flow/handoff.mk
include flow/checks.mk
include flow/eco.mk
include eco/qmap.mk
include eco/gating.mk
include eco/window.mk
include eco/qmap_bench.mk
include flow/change.mk

# Timing of the placed design in both modes, and its global routing
timing: $(BUILD)/place/$(DESIGN).odb
	for mode in func shift; do \
	    STAGE_DB=$< TIMING_MODE=$$mode SDC_FILES="$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT))" \
	        $(call pnr_run,$(BUILD)/place,timing_$$mode,flow/report.tcl) || exit 1; \
	done

# Figures of the 120 MHz base and the 150 MHz grade side by side, from the last make signoff
# RUN names the run in the generated file's first line.
RUN ?= unnamed
grade-figures:
	$(MAKE) --no-print-directory added-cells
	$(MAKE) --no-print-directory GRADE=150 added-cells
	$(PYTHON) scripts/grade_figures.py --build build --run $(RUN) > doc/grade_figures.rst.new
	mv doc/grade_figures.rst.new doc/grade_figures.rst

# SRAM clock lead and SRAM paths of each bank on a stage's database, at the slow and fast corner
SRAM_STAGE ?= final
sram-report:
	for corner in slow fast; do \
	    STAGE_STEM=$(BUILD)/$(SRAM_STAGE)/$(DESIGN) TIMING_CORNER=$$corner SDC_FILES="$(SDC_FUNC)" \
	        $(call pnr_run,$(BUILD)/$(SRAM_STAGE),sram_$$corner,flow/sram_report.tcl) | grep '^sram:' || exit 1; \
	done

congestion: $(BUILD)/place/$(DESIGN).odb
	STAGE_DB=$< SDC_FILES="$(SDC_FUNC)" $(call pnr_run,$(BUILD)/place,congestion,flow/congestion.tcl)

# Congestion map of the global routes, by area and across the cut lines given
# CUTS holds '--cut NAME X0 Y0 X1 Y1' groups in microns, each a horizontal or vertical line.
CUTS ?=
congestion-map: $(BUILD)/global_route/$(DESIGN).odb
	STAGE_DB=$< GUIDES=$(BUILD)/global_route/$(DESIGN).guide $(call pnr_run,$(BUILD)/global_route,guides,flow/write_guides.tcl)
	$(PYTHON) scripts/congestion_map.py --def $(BUILD)/global_route/$(DESIGN).def --guides $(BUILD)/global_route/$(DESIGN).guide \
	    --adjustment $$(sed -n 's/^set layer_adjustment //p' flow/setup.tcl) --sram-lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --png $(BUILD)/global_route/congestion_map.png \
	    $(CUTS) | tee $(BUILD)/global_route/congestion_map.txt

# The released base's final layout timed at the 150 MHz grade's period, one corner a run,
# with the failing endpoints sorted into classes, and its SRAM hold padding against a longer lead
PLAN_BUILD := build/grade_plan
SDC_150 := constraints/vce_150_func.sdc constraints/vce_scan.sdc

grade-plan-timing: build/$(DESIGN)/final/$(DESIGN).odb
	mkdir -p $(PLAN_BUILD)
	for corner in slow fast; do \
	    STAGE_STEM=build/$(DESIGN)/final/$(DESIGN) TIMING_CORNER=$$corner TIMING_LABEL=base_at_150 SLACK_BELOW=$$([ $$corner = slow ] && echo 0.5 || echo 0.1) \
	        SDC_FILES="$(SDC_150)" $(call pnr_run,$(PLAN_BUILD),base_at_150_$$corner,flow/grade_timing.tcl) >/dev/null || exit 1; \
	    grep '^grade:' $(PLAN_BUILD)/base_at_150_$$corner.log | grep -v 'worst path'; \
	done
	for gain in 0 0.13; do \
	    STAGE_STEM=build/$(DESIGN)/final/$(DESIGN) LEAD_GAIN=$$gain SDC_FILES="constraints/vce_func.sdc constraints/vce_scan.sdc" \
	        $(call pnr_run,$(PLAN_BUILD),hold_gain_$$gain,flow/grade_hold.tcl) >/dev/null || exit 1; \
	    grep '^hold:' $(PLAN_BUILD)/hold_gain_$$gain.log; \
	done
	$(PYTHON) scripts/sram_arcs.py

added-cells: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON) scripts/count_added_cells.py --def $(BUILD)/final/$(DESIGN).def --netlist $(BUILD)/synth/$(DESIGN).v \
	    --placed-def $(BUILD)/place/$(DESIGN).def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    | tee $(BUILD)/final/added_cells.txt

# Workload power of a sign-off run by group, unit and origin, on this layout's DEF and netlist
# POWER_RUN is a run of the sign-off command on this layout that made its power check. The
# layout is not rebuilt here, since the run belongs to the layout as it stands; a run of
# another layout fails on the instance names.
POWER_RUN ?= build/signoff/$(notdir $(BUILD))
SRAM_LIBERTY := $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM)
power_breakdown = $(PYTHON) scripts/power_breakdown.py --instances $(1) \
	    --activity $(POWER_RUN)/activity/activity.tcl --power-script $(POWER_RUN)/power/power.tcl \
	    $(if $(wildcard $(POWER_RUN)/report.json),--report $(POWER_RUN)/report.json) \
	    $(if $(AREA_REPORT),--area-report $(AREA_REPORT)) \
	    --def $(BUILD)/final/$(DESIGN).def --placed-def $(BUILD)/place/$(DESIGN).def --netlist $(BUILD)/synth/$(DESIGN).v \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --sram-liberty $(SRAM_LIBERTY)_typ_1p20V_25C.lib --sram-liberty $(SRAM_LIBERTY)_slow_1p08V_125C.lib \
	    --sram-liberty $(SRAM_LIBERTY)_fast_1p32V_m55C.lib

# Workload power estimate of a stage at the typical corner, on the activity of a sign-off power
# run (POWER_RUN), with placement parasitics or the final stage's typical SPEF
ESTIMATE_STAGE ?= clock
.PHONY: power-estimate
power-estimate: $(BUILD)/$(ESTIMATE_STAGE)/$(DESIGN).odb
	STAGE_DEF=$(BUILD)/$(ESTIMATE_STAGE)/$(DESIGN).def SDC_FILES="$(SDC_FUNC)" \
	    STAGE_PARASITICS=$(if $(filter final,$(ESTIMATE_STAGE)),$(BUILD)/final/$(DESIGN)_typical.spef,placement) \
	    ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	    openroad -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(ESTIMATE_STAGE)/power_estimate.log flow/power_estimate.tcl \
	    | grep '^power:'

.PHONY: power-breakdown
power-breakdown:
	$(call power_breakdown,$(POWER_RUN)/power/instances.tsv) --csv $(BUILD)/final/power_breakdown.csv \
	    | tee $(BUILD)/final/power_breakdown.txt

# Equivalence of the synthesized, placed and final netlists with the RTL
equiv-synth: $(BUILD)/synth/$(DESIGN).v
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $< --stages $(BUILD)/synth/stages \
	    --out $(BUILD)/equiv/synth

equiv-place: $(BUILD)/place/$(DESIGN).odb
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $(BUILD)/place/$(DESIGN).v \
	    --stages $(BUILD)/synth/stages --out $(BUILD)/equiv/place --scan

equiv-final: $(BUILD)/final/$(DESIGN).odb
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $(BUILD)/final/$(DESIGN).v \
	    --stages $(BUILD)/synth/stages --out $(BUILD)/equiv/final --scan

# Sign-off of the three configurations and the project's own checks
# Every check runs, and a target fails at the end if any of them failed. The runs of the
# sign-off command go side by side, each with its own log. SIGNOFF_FLAGS gives every run
# --record or --release. The gate-level simulations run on each layout's final netlist. The
# 150 MHz grade is built and checked by a make of its own with GRADE=150.
SIGNOFF_FLAGS ?=
BASE_CHECKS := equiv-final check-floorplan check-clock-latency check-tm2 check-handoff-base check-port-models-base \
	scan-shift four-state
ECO_CHECKS := equiv-eco check-eco-pins check-eco-freeze check-eco-count check-eco-clock-latency check-tm2-eco \
	check-handoff-eco check-port-models-eco scan-shift-eco four-state-eco
BAD_CHECKS := check-clock-latency-bad check-tm2-bad check-eco-pins-bad check-eco-freeze-bad check-eco-count-bad \
	check-eco-clock-latency-bad check-port-models-bad
GRADE_CHECKS := equiv-final check-floorplan check-grade-pins check-clock-latency check-tm2 check-handoff-base \
	check-port-models-base scan-shift four-state check-grade-lead check-grade-pins-bad check-grade-lead-bad
GRADE_BUILD := build/$(DESIGN)_150
REVISION_B_CHECKS := equiv-final check-floorplan check-clock-latency check-tm2 check-handoff-base \
	check-port-models-base scan-shift four-state check-spares check-spares-bad
REVISION_S_CHECKS := equiv-final check-floorplan check-floorplan-bad check-pin-order check-pin-order-bad \
	check-clock-latency check-tm2 check-handoff-base check-port-models-base scan-shift four-state check-spares \
	check-spares-bad
REVISION_C_CHECKS := equiv-final gating-equiv gating-equiv-bad check-floorplan check-clock-latency check-tm2 \
	check-handoff-base check-port-models-base scan-shift four-state check-spares check-spares-bad check-spare-clock \
	check-spare-clock-bad spare-clock-timing power-breakdown power-breakdown-bad
REVISION_W_CHECKS := equiv-final check-floorplan check-floorplan-bad check-pin-order check-pin-order-bad \
	check-clock-latency check-tm2 check-handoff-base check-port-models-base scan-shift four-state check-spares \
	check-spares-bad check-spare-clock check-spare-clock-bad spare-clock-timing
CHANGE_CHECKS := qmap-changed qmap-changed-bad qmap-turns qmap-turns-bad change-equiv bench-released-change \
	bench-released-change-bad check-change-clock-latency scan-shift-change four-state-change check-tm2-change \
	check-handoff-b-eco check-port-models-b-eco

.PHONY: signoff-base signoff-eco signoff-150 gds-150 gds-b gds-c gds-w scan-shift-eco four-state-eco

run_signoff = signoff run signoff/$(1).toml --out build/signoff/$(1) $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1
run_checks = for check in $(1); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/final/$(DESIGN).v || failed="$$failed $$check"; \
	done
run_grade_checks = for check in $(GRADE_CHECKS); do \
	    echo "signoff: make GRADE=150 $$check"; \
	    $(MAKE) --no-print-directory GRADE=150 $$check NETLIST=$(GRADE_BUILD)/final/$(DESIGN).v \
	        || failed="$$failed $$check(150)"; \
	done
run_revision_b_checks = for check in $(REVISION_B_CHECKS); do \
	    echo "signoff: make REVISION=B $$check"; \
	    $(MAKE) --no-print-directory REVISION=B $$check NETLIST=build/$(DESIGN)_b/final/$(DESIGN).v \
	        || failed="$$failed $$check(B)"; \
	done; \
	for check in $(CHANGE_CHECKS); do \
	    echo "signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done
run_revision_s_checks = for check in $(REVISION_S_CHECKS); do \
	    echo "signoff: make REVISION=S $$check"; \
	    $(MAKE) --no-print-directory REVISION=S $$check NETLIST=build/$(DESIGN)_s/final/$(DESIGN).v \
	        || failed="$$failed $$check(S)"; \
	done
run_revision_w_checks = for check in $(REVISION_W_CHECKS); do \
	    echo "signoff: make REVISION=W $$check"; \
	    $(MAKE) --no-print-directory REVISION=W $$check NETLIST=build/$(DESIGN)_w/final/$(DESIGN).v \
	        || failed="$$failed $$check(W)"; \
	done
run_revision_c_checks = for check in $(REVISION_C_CHECKS); do \
	    echo "signoff: make REVISION=C $$check"; \
	    $(MAKE) --no-print-directory REVISION=C $$check NETLIST=build/$(DESIGN)_c/final/$(DESIGN).v \
	        || failed="$$failed $$check(C)"; \
	done

# Layout of the 150 MHz grade
gds-150:
	$(MAKE) --no-print-directory GRADE=150 gds

# Layout of revision B
gds-b:
	$(MAKE) --no-print-directory REVISION=B gds

# Layout of the small-outline derivative
gds-s:
	$(MAKE) --no-print-directory REVISION=S gds

# Layout of revision C
gds-c:
	$(MAKE) --no-print-directory REVISION=C gds

# Layout of the wide-window derivative
gds-w:
	$(MAKE) --no-print-directory REVISION=W gds

# At most SIGNOFF_JOBS runs of the sign-off command at once, each with its own log
# Six side by side filled the machine's 47 GB, and the kernel stopped one (run g10). vce_w goes
# first, since its DRC on the larger die takes longest.
SIGNOFF_CONFIGS := vce_w vce vce_eco vce_150 vce_b vce_b_eco vce_s vce_c
SIGNOFF_JOBS ?= 4

signoff: gds eco gds-150 gds-b change gds-s gds-c gds-w
	mkdir -p build/signoff
	rm -f build/signoff/*.failed
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do echo $$config; done | \
	    xargs -P $(SIGNOFF_JOBS) -I{} sh -c 'signoff run signoff/{}.toml --out build/signoff/{} $(SIGNOFF_FLAGS) \
	        > build/signoff/{}.log 2>&1 || echo {} > build/signoff/{}.failed'; \
	for config in $(SIGNOFF_CONFIGS); do \
	    tail -n 40 build/signoff/$$config.log; \
	    if [ -e build/signoff/$$config.failed ]; then \
	        failed="$$failed signoff-$$config"; \
	    fi; \
	    rm -f build/signoff/$$config.failed; \
	done; \
	$(call run_checks,$(BASE_CHECKS) $(ECO_CHECKS) $(BAD_CHECKS)); \
	$(run_grade_checks); \
	$(run_revision_b_checks); \
	$(run_revision_s_checks); \
	$(run_revision_c_checks); \
	$(run_revision_w_checks); \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-base: gds
	mkdir -p build/signoff
	failed=""; \
	$(call run_signoff,vce) || failed="$$failed signoff-vce"; \
	tail -n 40 build/signoff/vce.log; \
	$(call run_checks,$(BASE_CHECKS) check-clock-latency-bad check-tm2-bad); \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-eco: eco
	mkdir -p build/signoff
	failed=""; \
	$(call run_signoff,vce_eco) || failed="$$failed signoff-vce_eco"; \
	tail -n 40 build/signoff/vce_eco.log; \
	$(call run_checks,$(ECO_CHECKS) check-eco-pins-bad check-eco-freeze-bad check-eco-count-bad \
	    check-eco-clock-latency-bad); \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-150: gds-150
	mkdir -p build/signoff
	failed=""; \
	$(call run_signoff,vce_150) || failed="$$failed signoff-vce_150"; \
	tail -n 40 build/signoff/vce_150.log; \
	$(run_grade_checks); \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-quick: gds
	signoff run signoff/vce.toml --only slack,electrical,clocks --out build/signoff/quick

# Gate-level simulations of the ECO's final netlist, on the base's chain report
scan-shift-eco four-state-eco: %-eco: $(ECO_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory $* NETLIST=$(ECO_FINAL)/$(DESIGN).v SIM_OUT=$(ECO_BUILD)/sim/final

# Pictures
pictures: doc/layout_placed.png doc/layout_routed.png doc/layout_eco.png doc/layout_150.png doc/layout_b.png \
	doc/layout_s.png doc/layout_c.png doc/layout_w.png

doc/layout_placed.png: $(BUILD)/place/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_WIRES=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_routed.png: $(BUILD)/final/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_WIRES=true PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_eco.png: $(ECO_FINAL)/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/$(DESIGN).def PICTURE_WIRES=true PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_150.png: gds-150
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_BUILD)/final/$(DESIGN).def PICTURE_WIRES=true PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_b.png: gds-b
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(DESIGN)_b/place/$(DESIGN).def PICTURE_WIRES=false PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_s.png: gds-s
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(DESIGN)_s/final/$(DESIGN).def PICTURE_WIRES=true PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_c.png: gds-c
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(DESIGN)_c/final/$(DESIGN).def PICTURE_WIRES=true PICTURE_SUPPLY=false \
	    PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ openroad -exit -no_splash -no_init flow/picture.tcl

doc/layout_w.png: gds-w
	QT_QPA_PLATFORM=offscreen GRADE_SETTINGS=flow/revision_w.tcl PICTURE_DEF=build/$(DESIGN)_w/final/$(DESIGN).def \
	    PICTURE_WIRES=true PICTURE_SUPPLY=false PICTURE_RESOLUTION=3.5 PICTURE_PNG=$@ \
	    openroad -exit -no_splash -no_init flow/picture.tcl

# Integration checks
ci:
	scripts/ci.sh

print-tools:
	@echo $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

clean:
	rm -rf $(BUILD)

FORCE:
