# Own checks of the final layout

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@tests/cases/check_floorplan_bad/run.sh $(BUILD)/place/$(DESIGN).def $(BUILD)/check_bad

# Clock insertion delay at each corner of the final layout
check-clock-latency: $(BUILD)/final/$(DESIGN).odb
	for corner in slow typical fast; do \
	    LATENCY_CORNER=$$corner LATENCY_DEF=$(BUILD)/final/$(DESIGN).def LATENCY_SPEF=$(BUILD)/final/$(DESIGN)_$$corner.spef \
	        LATENCY_SDC="$(SDC_FUNC)" openroad -exit -no_splash -no_init scripts/clock_latency.tcl \
	        > $(BUILD)/final/clock_latency_$$corner.log 2>&1; \
	    status=$$?; grep '^clock_latency:' $(BUILD)/final/clock_latency_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-clock-latency-bad: $(BUILD)/final/$(DESIGN).odb
	@tests/cases/clock_latency_bad/run.sh $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN)_slow.spef \
	    "$(SDC_FUNC)" $(BUILD)/clock_latency_bad

# TopMetal2 spacing of the GDS
check-tm2: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON) scripts/check_tm2.py $<

check-tm2-bad: $(BUILD)/final/$(DESIGN).gds
	@tests/cases/check_tm2_bad/run.sh $< $(BUILD)/check_tm2_bad
