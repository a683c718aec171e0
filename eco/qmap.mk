# Quarter-turn mapping change of revision B

# The change's patches apply to a copy of the frozen RTL, testbench and test data, which stay as
# they are in the project.
QMAP_BUILD := build/$(DESIGN)_b_eco
QMAP_SRC := $(QMAP_BUILD)/src
QMAP_PATCHES = $(sort $(wildcard eco/qmap_*.patch))
QMAP_RTL = $(addprefix $(QMAP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: qmap-sources qmap-synth qmap-equiv-synth qmap-changed qmap-changed-bad

# Copy and patch the sources
$(QMAP_SRC)/inputs.sha: FORCE
	@$(call stamp,$(shell find rtl tb tests/cases -type f | sort) $(QMAP_PATCHES) eco/qmap.mk,)

$(QMAP_SRC)/patches.txt: $(QMAP_SRC)/inputs.sha
	rm -rf $(QMAP_SRC)/rtl $(QMAP_SRC)/tb $(QMAP_SRC)/tests $@
	mkdir -p $(QMAP_SRC)/tests
	cp -r rtl tb $(QMAP_SRC)/
	cp -r tests/cases $(QMAP_SRC)/tests/
	: > $@.new
	for file in $(QMAP_PATCHES); do \
	    echo "qmap: applying $$file"; \
	    log=$$(patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(QMAP_SRC) < $$file 2>&1); status=$$?; \
	    echo "$$log"; \
	    if [ $$status -ne 0 ] || grep -qiE 'fuzz|reject|failed' <<< "$$log"; then \
	        echo "qmap: FAIL, $$file does not apply cleanly"; exit 1; \
	    fi; \
	    sha256sum $$file >> $@.new; \
	done
	mv $@.new $@

qmap-sources: $(QMAP_SRC)/patches.txt

# Synthesize the patched RTL with the base's script and functional constraints
qmap-synth: qmap-sources
	$(MAKE) --no-print-directory GRADE= BUILD=$(QMAP_BUILD) RTL="$(QMAP_RTL)" $(QMAP_BUILD)/synth/$(DESIGN).v

# Prove the new netlist equal to the patched RTL
qmap-equiv-synth: qmap-synth
	$(MAKE) --no-print-directory GRADE= BUILD=$(QMAP_BUILD) RTL="$(QMAP_RTL)" equiv-synth

# Registers whose next state differs between the base's netlist and the new one
# Both netlists keep every register under its RTL name, so the equivalence check pairs the
# registers by name and compares each pair's data, clock and clear functions over the paired
# registers' outputs and the inputs, and the macro pins and outputs in the same way. A register
# that only one netlist has gets a stand-in in the other that reads constants and drives
# nothing, so it shows as new. Only the registers listed below may differ or be new. The base's
# netlist is the one that make synth writes, and a missing one fails the target.
QMAP_CHANGED := $(foreach bit,0 2 4 6 8 10 12 14 16 18 20 22 24 26 28 30,u_pilot.quadrants[31][$(bit)]) \
	u_regs.bridge_rdata[15]
QMAP_NEW := u_regs.qmap

qmap-changed: qmap-synth
	tools/equiv/changed.py --base build/$(DESIGN)/synth/$(DESIGN).v --netlist $(QMAP_BUILD)/synth/$(DESIGN).v \
	    --out $(QMAP_BUILD)/equiv_changed --changed "$(QMAP_CHANGED)" --new "$(QMAP_NEW)"

# Bad input: one more register changed in a copy of the new netlist
qmap-changed-bad: qmap-synth
	tools/equiv/changed_bad.sh --base build/$(DESIGN)/synth/$(DESIGN).v --netlist $(QMAP_BUILD)/synth/$(DESIGN).v \
	    --out $(QMAP_BUILD)/equiv_changed_bad --changed "$(QMAP_CHANGED)" --new "$(QMAP_NEW)"
