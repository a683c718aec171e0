# Metal-only change of revision B

# The change starts from revision B's final database and the patched RTL's netlist, and
# writes its stages in the build folder of the patched sources.
CHANGE_BASE := build/$(DESIGN)_b
CHANGE_BUILD := build/$(DESIGN)_b_eco
CHANGE_FINAL := $(CHANGE_BUILD)/final
SPARE_KINDS := sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_and2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
	sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_inv_1 sg13g2_buf_4
SLOW_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM := $(KIT_VIEWS)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CHANGE_FLOW := flow/config.tcl flow/setup.tcl flow/revision_b.tcl

.PHONY: change change-patch change-timing

# Derive the patch from the two netlists and map it onto the spare kinds
$(CHANGE_BUILD)/patch/inputs.sha: qmap-synth FORCE
	@$(call stamp,$(CHANGE_BASE)/final/$(DESIGN).v $(QMAP_BUILD)/synth/$(DESIGN).v scripts/eco_patch.py \
	    tools/synth_patch.sh tools/tools.mk,CHANGED=$(QMAP_CHANGED) NEW=$(QMAP_NEW) KINDS=$(SPARE_KINDS))

$(CHANGE_BUILD)/patch/patch.tcl: $(CHANGE_BUILD)/patch/inputs.sha
	$(PYTHON) scripts/eco_patch.py --base $(CHANGE_BASE)/final/$(DESIGN).v --target $(QMAP_BUILD)/synth/$(DESIGN).v \
	    --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) --hold scan_en --ignore-port 'scan_out*' \
	    $(foreach register,$(QMAP_CHANGED),--changed '$(register)') $(foreach register,$(QMAP_NEW),--new $(register)) \
	    --out $(@D) | tee $(@D)/patch.log
	$(call patch_synth_run,$(SLOW_CELLS),$(SPARE_KINDS),$(@D)/patch.v,$(@D)/patch_mapped.v) | tee $(@D)/patch_synth.log
	$(PYTHON) scripts/eco_patch.py gates $(@D)/patch_mapped.v $@

change-patch: $(CHANGE_BUILD)/patch/patch.tcl

# Join the patch to spares on revision B's database
$(CHANGE_BUILD)/edit/inputs.sha: $(CHANGE_BUILD)/patch/patch.tcl $(CHANGE_BASE)/final/$(DESIGN).odb FORCE
	@$(call stamp,$< $(CHANGE_BUILD)/patch/ports.tcl $(CHANGE_BASE)/final/$(DESIGN).def $(CHANGE_FLOW) \
	    flow/change_edit.tcl tools/tools.mk,THREADS=$(THREADS))

$(CHANGE_BUILD)/edit/$(DESIGN).odb: $(CHANGE_BUILD)/edit/inputs.sha
	STAGE_OUT=$(@D) BASE_DB=$(CHANGE_BASE)/final/$(DESIGN).odb GRADE_SETTINGS=flow/revision_b.tcl \
	    PATCH_PORTS=$(CHANGE_BUILD)/patch/ports.tcl PATCH_GATES=$(CHANGE_BUILD)/patch/patch.tcl \
	    $(call pnr_run,$(@D),edit,flow/change_edit.tcl)

# Route the edited nets on Metal2 to Metal4 around the held wires
$(CHANGE_BUILD)/route/inputs.sha: $(CHANGE_BUILD)/edit/$(DESIGN).odb FORCE
	@$(call stamp,$(CHANGE_BUILD)/edit/$(DESIGN).def $(CHANGE_FLOW) flow/change_route.tcl tools/tools.mk,THREADS=$(THREADS))

$(CHANGE_BUILD)/route/$(DESIGN).def: $(CHANGE_BUILD)/route/inputs.sha
	STAGE_OUT=$(@D) EDIT_DEF=$(CHANGE_BUILD)/edit/$(DESIGN).def CHANGE_REPORT=$(CHANGE_BUILD)/edit/change.txt \
	    GRADE_SETTINGS=flow/revision_b.tcl $(call pnr_run,$(@D),route,flow/change_route.tcl)

# Put the routed nets back into the edited layout, then write the final views
$(CHANGE_FINAL)/inputs.sha: $(CHANGE_BUILD)/route/$(DESIGN).def FORCE
	@$(call stamp,$< $(CHANGE_BUILD)/edit/$(DESIGN).def scripts/splice_def.py $(CHANGE_FLOW) flow/change_finish.tcl \
	    tools/tools.mk,THREADS=$(THREADS))

$(CHANGE_FINAL)/$(DESIGN).odb: $(CHANGE_FINAL)/inputs.sha
	$(PYTHON) scripts/splice_def.py --base $(CHANGE_BUILD)/edit/$(DESIGN).def --routed $(CHANGE_BUILD)/route/$(DESIGN).def \
	    --nets $(CHANGE_BUILD)/edit/change.txt --original $(CHANGE_BASE)/final/$(DESIGN).def --out $(@D)/spliced.def
	STAGE_OUT=$(@D) SPLICED_DEF=$(@D)/spliced.def GRADE_SETTINGS=flow/revision_b.tcl \
	    $(call pnr_run,$(@D),finish,flow/change_finish.tcl)

$(CHANGE_FINAL)/$(DESIGN).gds: $(CHANGE_FINAL)/$(DESIGN).odb flow/merge_gds.py
	$(call merge_gds,$(CHANGE_FINAL)/$(DESIGN).def,$@) 2>&1 | tee $(CHANGE_FINAL)/merge_gds.log

change: $(CHANGE_FINAL)/$(DESIGN).gds

# Worst slack of revision B and of the change at each corner, in both modes
change-timing: $(CHANGE_FINAL)/$(DESIGN).odb
	mkdir -p $(CHANGE_BUILD)/timing
	for stem in $(CHANGE_BASE)/final $(CHANGE_FINAL); do \
	    for mode in func shift; do \
	        label=$$(basename $$(dirname $$stem))_$$mode; \
	        STAGE_STEM=$$stem/$(DESIGN) TIMING_LABEL=$$label \
	            SDC_FILES="$$([ $$mode = func ] && echo constraints/vce_func.sdc || echo constraints/vce_shift.sdc) constraints/vce_scan.sdc" \
	            $(call pnr_run,$(CHANGE_BUILD)/timing,$$label,flow/change_timing.tcl) > /dev/null || exit 1; \
	        grep '^timing: ' $(CHANGE_BUILD)/timing/$$label.log; \
	    done; \
	done

# Spare cells of revision B: every cluster whole and tied, a spare of each kind within 150 um
# of every placed cell (the reach of the floorplan document), and no tie over eight loads
SPARE_REACH := 150
check_spares = $(PYTHON) scripts/check_spares.py --def $(1) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(PLATFORM_DIR)/lef/$(SRAM).lef --settings flow/revision_b.tcl --reach $(SPARE_REACH)

# Layout whose spares are checked: revision B's, or that of the derivative, revision C or the
# wide-window derivative with REVISION=S, C or W
SPARES_BUILD := $(if $(filter S C W,$(REVISION)),$(BUILD),$(CHANGE_BASE))

.PHONY: check-spares check-spares-bad

check-spares: $(SPARES_BUILD)/final/$(DESIGN).odb
	$(call check_spares,$(SPARES_BUILD)/final/$(DESIGN).def)

# Bad input: every second cluster taken out, which leaves cells beyond the reach
check-spares-bad: $(SPARES_BUILD)/final/$(DESIGN).odb
	mkdir -p $(SPARES_BUILD)/check_bad
	sed -E '/^ *- spare[0-9]*[02468]_/d' $(SPARES_BUILD)/final/$(DESIGN).def > $(SPARES_BUILD)/check_bad/spares.def
	if $(call check_spares,$(SPARES_BUILD)/check_bad/spares.def); then \
	    echo "check-spares-bad: FAIL, the check passed a layout with half its clusters gone"; exit 1; \
	else \
	    echo "check-spares-bad: PASS, the check failed on the bad input"; \
	fi

# Spare flops behind their gates, each clocked by moving one gate's enable to its tie-high cell
check_spare_clock = $(PYTHON) scripts/check_spare_clock.py --def $(1)

.PHONY: check-spare-clock check-spare-clock-bad

check-spare-clock: $(SPARES_BUILD)/final/$(DESIGN).odb
	$(call check_spare_clock,$(SPARES_BUILD)/final/$(DESIGN).def)

# Bad input: one gate's tie-high cell taken out, which leaves its flops without a metal-only enable
check-spare-clock-bad: $(SPARES_BUILD)/final/$(DESIGN).odb
	mkdir -p $(SPARES_BUILD)/check_bad
	sed -E '/^ *- spare_gate0_tie_high /d' $(SPARES_BUILD)/final/$(DESIGN).def > $(SPARES_BUILD)/check_bad/spare_clock.def
	if $(call check_spare_clock,$(SPARES_BUILD)/check_bad/spare_clock.def); then \
	    echo "check-spare-clock-bad: FAIL, the check passed a gate without its tie-high cell"; exit 1; \
	else \
	    echo "check-spare-clock-bad: PASS, the check failed on the bad input"; \
	fi

# Spare flops timed with their gates open, at the slow and fast corner
.PHONY: spare-clock-timing
spare-clock-timing: $(SPARES_BUILD)/final/$(DESIGN).odb
	mkdir -p $(SPARES_BUILD)/checks
	failed=0; \
	for corner in slow fast; do \
	    log=$(SPARES_BUILD)/checks/spare_timing_$$corner.log; \
	    STAGE_STEM=$(SPARES_BUILD)/final/$(DESIGN) TIMING_CORNER=$$corner SDC_FILES="$(SDC_FUNC)" \
	        openroad -exit -no_splash -no_init flow/spare_clock_timing.tcl > $$log 2>&1 || failed=1; \
	    grep '^spare_timing:' $$log; \
	    grep -q "^spare_timing: $$corner: done" $$log || { failed=1; echo "spare_timing: FAIL $$corner did not finish"; }; \
	    ! grep -q "^spare_timing: .*FAIL" $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Own checks of the change's final netlist: its proof against the patched RTL with scan_en
# held at 0, the released runs but ahb on it, and revision B's clock insertion check
.PHONY: change-equiv bench-released-change bench-released-change-bad check-change-clock-latency

change-equiv: $(CHANGE_FINAL)/$(DESIGN).odb
	LANES=$(LANES) RTL_FILES="$(QMAP_RTL)" $(EQUIV_SCRIPT) --netlist $(CHANGE_FINAL)/$(DESIGN).v \
	    --stages $(QMAP_BUILD)/synth/stages --out $(CHANGE_BUILD)/equiv/final --scan

bench-released-change: $(CHANGE_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory bench-released-netlist QMAP_NETLIST=$(CHANGE_FINAL)/$(DESIGN).v \
	    QMAP_NETLIST_OUT=$(CHANGE_BUILD)/sim/released

bench-released-change-bad: $(CHANGE_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory bench-released-netlist-bad QMAP_NETLIST=$(CHANGE_FINAL)/$(DESIGN).v \
	    QMAP_NETLIST_OUT=$(CHANGE_BUILD)/sim/released

check-change-clock-latency: $(CHANGE_FINAL)/$(DESIGN).odb
	@$(call clock_latency,$(CHANGE_FINAL),constraints/vce_func.sdc constraints/vce_scan.sdc,$(call check_logs,$(CHANGE_BUILD)))

# Hand-off views of the change, with the base's constraints
$(eval $(call handoff_revision,b-eco,CHANGE_BUILD))

# Scan shift, four-state and TopMetal2 checks on the change's final layout
.PHONY: scan-shift-change four-state-change check-tm2-change

scan-shift-change four-state-change: %-change: $(CHANGE_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory $* NETLIST=$(CHANGE_FINAL)/$(DESIGN).v CHAIN_REPORT=$(CHANGE_BASE)/place/place.log \
	    SIM_OUT=$(CHANGE_BUILD)/sim/final

check-tm2-change: $(CHANGE_FINAL)/$(DESIGN).gds
	$(PYTHON) scripts/check_tm2.py $<

# Nets that sign-off's LVS extraction joined in the change's layout of commit f4d2a05, because
# their Via1 cuts at the pins of u_regs._3563_ stood 0.22 um apart and the extractor reads two cuts
# at that spacing as one contact. The check traces each net through the layout's own shapes and
# fails if they share one. The present layout has no such pair, so make signoff leaves it out.
CHANGE_SEPARATE_NETS := u_regs._1559_ u_regs._1564_

.PHONY: check-change-separation check-change-separation-bad

check-change-separation: $(CHANGE_FINAL)/$(DESIGN).gds
	$(PYTHON) scripts/check_net_separation.py $< $(CHANGE_FINAL)/$(DESIGN).def $(CHANGE_SEPARATE_NETS)

check-change-separation-bad: $(CHANGE_FINAL)/$(DESIGN).gds
	@tests/cases/net_separation_bad/run.sh $< $(CHANGE_FINAL)/$(DESIGN).def $(CHANGE_BUILD)/check_separation_bad \
	    $(CHANGE_SEPARATE_NETS)

# Worst setup path at the slow corner and hold path at the fast corner of the change's own
# registers: the spare flop that holds qmap and the sixteen changed quadrant registers
.PHONY: change-paths

change-paths: $(CHANGE_FINAL)/$(DESIGN).odb
	mkdir -p $(CHANGE_BUILD)/timing
	for corner in slow fast; do \
	    STAGE_STEM=$(CHANGE_FINAL)/$(DESIGN) TIMING_CORNER=$$corner SDC_FILES="constraints/vce_func.sdc constraints/vce_scan.sdc" \
	        CHANGE_LOG=$(CHANGE_BUILD)/edit/edit.log CHANGED_LIST=$(CHANGE_BUILD)/patch/changed.txt \
	        $(call pnr_run,$(CHANGE_BUILD)/timing,paths_$$corner,flow/change_paths.tcl) > /dev/null || exit 1; \
	    grep '^change_paths:' $(CHANGE_BUILD)/timing/paths_$$corner.log; \
	done
