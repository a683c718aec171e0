# Own checks of the final layout

# Logs of the clock insertion check, one folder for each layout checked
CHECK_OUT ?= build/eco_checks
check_logs = $(CHECK_OUT)/$(notdir $(abspath $(1)))

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@tests/cases/check_floorplan_bad/run.sh $(BUILD)/place/$(DESIGN).def $(BUILD)/check_bad

# Clock insertion delay at each corner of a final folder, with the constraints given
# Each corner reads the SPEF of the RC corner that sign-off times it with: max RC at slow,
# nominal at typical and min RC at fast. Every corner runs, and the check fails at the end.
clock_latency = mkdir -p $(3) && failed=0; \
	for corner in slow typical fast; do \
	    log=$(3)/clock_latency_$$corner.log; \
	    LATENCY_CORNER=$$corner LATENCY_DEF=$(1)/$(DESIGN).def LATENCY_SPEF=$(1)/$(DESIGN)_$$corner.spef \
	        LATENCY_SDC="$(2)" openroad -exit -no_splash -no_init scripts/clock_latency.tcl > $$log 2>&1 || failed=1; \
	    grep '^clock_latency:' $$log; \
	    grep -q "^clock_latency: $$corner: " $$log || { failed=1; \
	        echo "clock_latency: FAIL $$corner did not finish: $$(grep -m 1 -E '^(Error|\[ERROR)' $$log)"; }; \
	done; \
	[ $$failed -eq 0 ]

check-clock-latency: $(BUILD)/final/$(DESIGN).odb
	@$(call clock_latency,$(BUILD)/final,$(SDC_FUNC),$(call check_logs,$(BUILD)))

check-clock-latency-bad: $(BUILD)/final/$(DESIGN).odb
	@tests/cases/clock_latency_bad/run.sh $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN) \
	    "$(SDC_FUNC)" $(CHECK_OUT)/clock_latency_bad

# TopMetal2 spacing of the GDS
check-tm2: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON) scripts/check_tm2.py $<

check-tm2-bad: $(BUILD)/final/$(DESIGN).gds
	@tests/cases/check_tm2_bad/run.sh $< $(BUILD)/check_tm2_bad
