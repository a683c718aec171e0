# Clock gating change of revision C

# The patch applies to a copy of the frozen RTL, which stays as it is in the project. The
# testbench and test data are used as released.
GATING_BUILD := build/$(DESIGN)_c
GATING_SRC := $(GATING_BUILD)/src
GATING_PATCHES = $(sort $(wildcard eco/gating_*.patch))
GATING_NETLIST := $(GATING_BUILD)/synth/$(DESIGN).v

.PHONY: gating-sources gating-synth gating-equiv gating-equiv-bad

# Copy and patch the RTL
$(GATING_SRC)/inputs.sha: FORCE
	@$(call stamp,$(shell find rtl -type f | sort) $(GATING_PATCHES) eco/gating.mk,)

$(GATING_SRC)/patches.txt: $(GATING_SRC)/inputs.sha
	rm -rf $(GATING_SRC)/rtl $@
	mkdir -p $(GATING_SRC)
	cp -r rtl $(GATING_SRC)/
	: > $@.new
	for file in $(GATING_PATCHES); do \
	    echo "gating: applying $$file"; \
	    log=$$(patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(GATING_SRC) < $$file 2>&1); status=$$?; \
	    echo "$$log"; \
	    if [ $$status -ne 0 ] || grep -qiE 'fuzz|reject|failed' <<< "$$log"; then \
	        echo "gating: FAIL, $$file does not apply cleanly"; exit 1; \
	    fi; \
	    sha256sum $$file >> $@.new; \
	done
	mv $@.new $@

gating-sources: $(GATING_SRC)/patches.txt

# Synthesize revision C from the patched copy
ifeq ($(REVISION),C)
$(BUILD)/synth/inputs.sha: $(GATING_SRC)/patches.txt
endif

gating-synth: gating-sources
	$(MAKE) --no-print-directory REVISION=C synth

# Prove revision C's netlist equal to the frozen RTL, with each library clock gate taken as the
# enable of the registers behind it and scan_en held at 0. With make REVISION=C equiv-synth, which
# proves the same netlist equal to the patched RTL, this shows the patch changes no function.
gating-equiv: gating-synth
	LANES=$(LANES) tools/equiv/gating_equiv.sh --netlist $(GATING_NETLIST) --stages $(GATING_BUILD)/synth/stages \
	    --out $(GATING_BUILD)/equiv/gating

# Bad input: the same proof on a copy of the netlist in which the gate of line 5's RECIP field is
# held open, so that the field follows the write data in every cycle. It passes only if the proof
# finds the difference.
GATING_BAD_GATE := u_regs.g_line[5].u_recip_gate.u_cell

gating-equiv-bad: gating-synth
	LANES=$(LANES) tools/equiv/gating_equiv_bad.sh --netlist $(GATING_NETLIST) --stages $(GATING_BUILD)/synth/stages \
	    --gate '$(GATING_BAD_GATE)' --out $(GATING_BUILD)/equiv/gating_bad
