# Hand-off views of vce

# Hand-off views for chip integration, from the final database
# Each timing model is written in a session of its own, with only its corner loaded.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
FINAL_VIEWS := FINAL_DB=$(BUILD)/final/$(DESIGN).odb FINAL_SPEF=$(BUILD)/final/$(DESIGN)_typical.spef

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: $(HANDOFF)/$(DESIGN).%: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN)$(if $(filter spef,$*),_typical).$* $@

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb flow/handoff_abstract.tcl $(FLOW)
	mkdir -p $(HANDOFF_WORK)
	$(FINAL_VIEWS) HANDOFF_LEF=$@ $(call pnr_run,$(HANDOFF_WORK),abstract,flow/handoff_abstract.tcl)

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/handoff_model.tcl $(FLOW) $(SDC_FUNC)
	mkdir -p $(HANDOFF_WORK)
	$(FINAL_VIEWS) HANDOFF_CORNER=$* HANDOFF_LIB=$@ HANDOFF_WORK=$(HANDOFF_WORK) SDC_FUNC="$(SDC_FUNC)" \
	    $(call pnr_run,$(HANDOFF_WORK),model_$*,flow/handoff_model.tcl)

$(HANDOFF)/$(DESIGN)_func.sdc: SDC_FILES = $(SDC_FUNC)
$(HANDOFF)/$(DESIGN)_shift.sdc: SDC_FILES = $(SDC_SHIFT)
$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final/$(DESIGN).odb flow/handoff_constraints.tcl $(FLOW) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(HANDOFF_WORK)
	$(FINAL_VIEWS) HANDOFF_SDC=$@ SDC_FILES="$(SDC_FILES)" \
	    $(call pnr_run,$(HANDOFF_WORK),constraints_$*,flow/handoff_constraints.tcl)

# Read the views back as the chip will read them
check-handoff: $(HANDOFF_VIEWS)
	scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_WORK)/check

check-handoff-bad: $(HANDOFF_VIEWS)
	@tests/cases/check_handoff_bad/run.sh $(HANDOFF) $(BUILD)/check_handoff_bad
