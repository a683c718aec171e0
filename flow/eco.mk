# ECO revision of vce

# The ECO starts from the base's final database and writes its own stages here.
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_FINAL := $(ECO_BUILD)/final
SDC_ECO_FUNC ?= constraints/vce_eco_func.sdc constraints/vce_scan.sdc
SDC_ECO_SHIFT ?= $(SDC_SHIFT)
ECO_FLOW := $(LAYOUT_FLOW) flow/eco.tcl flow/eco_setup.tcl flow/extract.tcl $(NEIGHBORS)

.PHONY: eco eco-timing equiv-eco

# Pins, repair, incremental routing, fillers, netlist and parasitics
$(ECO_FINAL)/inputs.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	@$(call stamp,$< $(call sdc_inputs,$(SDC_ECO_FUNC)) $(ECO_FLOW) tools/tools.mk,THREADS=$(THREADS))

# The base is extracted again with the platform's via values, on which the ECO was designed;
# the base's own SPEF files carry the technology LEF's.
$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha
	STAGE_DB=$(BUILD)/final/$(DESIGN).odb SPEF_STEM=$(@D)/base VIA_RESISTANCE=platform \
	    $(call pnr_run,$(@D),base_wires,flow/extract.tcl)
	STAGE_OUT=$(@D) BASE_STEM=$(BUILD)/final/$(DESIGN) BASE_SPEF_STEM=$(@D)/base SDC_ECO_FUNC="$(SDC_ECO_FUNC)" \
	    $(call pnr_run,$(@D),eco,flow/eco.tcl)

# GDS, merged from the kit's cell layouts
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_FINAL)/$(DESIGN).def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --gds $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_VIEWS)/sg13g2_sram/gds/$(SRAM).gds \
	    --out $@ 2>&1 | tee $(ECO_FINAL)/merge_gds.log

eco: $(ECO_FINAL)/$(DESIGN).gds

# Port groups, worst slack and TNS of both revisions in both modes, on their extracted wires
# The base is timed under the ECO budgets too, which gives each round its starting figures.
eco_timing = STAGE_STEM=$(1)/$(DESIGN) SDC_FILES="$(3)" TIMING_LABEL=$(2) \
	$(call pnr_run,$(ECO_BUILD)/timing,$(2),flow/eco_timing.tcl) > /dev/null && \
	grep '^eco: ' $(ECO_BUILD)/timing/$(2).log

eco-timing: $(ECO_FINAL)/$(DESIGN).odb
	mkdir -p $(ECO_BUILD)/timing
	@$(call eco_timing,$(BUILD)/final,base_func,$(SDC_ECO_FUNC))
	@$(call eco_timing,$(BUILD)/final,base_shift,$(SDC_SHIFT))
	@$(call eco_timing,$(ECO_FINAL),eco_func,$(SDC_ECO_FUNC))
	@$(call eco_timing,$(ECO_FINAL),eco_shift,$(SDC_ECO_SHIFT))

# Equivalence of the ECO's final netlist with the RTL, scan_en held at 0
equiv-eco: $(ECO_FINAL)/$(DESIGN).odb
	LANES=$(LANES) RTL_FILES="$(RTL)" $(EQUIV_SCRIPT) --netlist $(ECO_FINAL)/$(DESIGN).v \
	    --stages $(BUILD)/synth/stages --out $(ECO_BUILD)/equiv --scan
