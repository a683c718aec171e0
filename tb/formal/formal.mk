# Formal proofs beside the testbench

FORMAL_OUT := build/formal

.PHONY: request-sync-proof request-sync-proof-bad core-reset-split-proof core-reset-split-proof-bad

# Prove the synchronized AHB request the same with and without a reset on the first stage in the
# functional mode, and reach the cases that the proof is about
request-sync-proof:
	mkdir -p $(FORMAL_OUT)
	for task in func reach; do \
	    echo "request-sync-proof: $$task"; \
	    sby -f -d $(FORMAL_OUT)/request_sync_$$task tb/formal/request_sync.sby $$task \
	        > $(FORMAL_OUT)/request_sync_$$task.log 2>&1; status=$$?; \
	    grep -E 'summary: +(engine|reached|unreached)|DONE' $(FORMAL_OUT)/request_sync_$$task.log; \
	    if [ $$status -ne 0 ]; then echo "request-sync-proof: FAIL, task $$task"; exit 1; fi; \
	done
	@echo "request-sync-proof: PASS"

# Break it with a reset shorter than one hclk cycle and with an hclk 2.5 to 5 times as fast as
# clk_core. Scan mode breaks it too, because the slave drops its request only on the third hclk
# edge after rst_core_n falls while the synchronizer's reset follows rst_core_n.
request-sync-proof-bad:
	mkdir -p $(FORMAL_OUT)
	for task in short_reset fast_hclk shift; do \
	    echo "request-sync-proof-bad: $$task"; \
	    sby -f -d $(FORMAL_OUT)/request_sync_$$task tb/formal/request_sync.sby $$task \
	        > $(FORMAL_OUT)/request_sync_$$task.log 2>&1; status=$$?; \
	    grep -E 'failed assertion|DONE' $(FORMAL_OUT)/request_sync_$$task.log; \
	    if [ $$status -ne 2 ] || ! grep -q 'failed assertion' $(FORMAL_OUT)/request_sync_$$task.log; then \
	        echo "request-sync-proof-bad: FAIL, task $$task was not refuted"; exit 1; \
	    fi; \
	done
	@echo "request-sync-proof-bad: PASS, every bad input breaks the proof"

# The slave as it was before the fall of the core's reset state was synchronized, when five
# registers sampled it
CORE_RESET_SPLIT_BAD_SLAVE := tests/cases/core_reset_split_bad/unsynchronized_fall.patch
CORE_RESET_SPLIT_SHIFT := -set SCAN_MODE 1 -set CORE_HALF_MIN 10 -set CORE_HALF_MAX 14 \
                          -set HCLK_HALF_MIN 10 -set HCLK_HALF_MAX 14

# Map the harness of one task to single-bit cells and give every hclk register its own sample of
# each signal that changes asynchronously to hclk (task, slave source, parameters)
define core_reset_split_netlist
@echo "core-reset-split: netlist $(1)"
yosys -q -l $(FORMAL_OUT)/core_reset_split_$(1)_yosys.log \
    -p 'read -formal rtl/vce_sync.sv rtl/vce_reset_sync.sv $(2) tb/formal/core_reset_split_proof.sv' \
    -p 'chparam $(3) core_reset_split_proof; script tb/formal/core_reset_split.ys' \
    -p 'write_json $(FORMAL_OUT)/core_reset_split_$(1)_flat.json'
python3 scripts/split_samples.py $(FORMAL_OUT)/core_reset_split_$(1)_flat.json \
    $(FORMAL_OUT)/core_reset_split_$(1).json --clock hclk --reset rst_core_n
endef

# Run sby tasks side by side in the output folder, which holds their netlists, one thread each, and
# print their summaries (expected status, tasks)
define core_reset_split_run
for task in $(2); do \
    (cd $(FORMAL_OUT) && sby -f -d core_reset_split_$$task $(CURDIR)/tb/formal/core_reset_split.sby $$task) \
        > $(FORMAL_OUT)/core_reset_split_$$task.log 2>&1 & \
    eval "pid_$$task=$$!"; \
done; \
failed=""; \
for task in $(2); do \
    pid="pid_$$task"; wait $${!pid}; status=$$?; \
    echo "core-reset-split: $$task"; \
    grep -E 'summary: +(engine|reached|unreached|failed|Elapsed clock)|DONE' $(FORMAL_OUT)/core_reset_split_$$task.log; \
    if [ $$status -ne $(1) ]; then failed="$$failed $$task"; \
    elif [ $(1) -eq 2 ] && ! grep -q 'failed assertion' $(FORMAL_OUT)/core_reset_split_$$task.log; then \
        failed="$$failed $$task"; \
    fi; \
done; \
[ -z "$$failed" ] || { echo "core-reset-split: FAIL, unexpected result in$$failed"; exit 1; }
endef

# Prove that the slave keeps its handshake when each hclk register samples the core's falling
# reset state on its own, in both modes, and the bound on its wait states in the functional mode,
# and reach an access waiting when rst_core_n falls
core-reset-split-proof:
	mkdir -p $(FORMAL_OUT)
	$(call core_reset_split_netlist,func,rtl/vce_ahb.sv,-set CHECK_READY 0)
	$(call core_reset_split_netlist,ready,rtl/vce_ahb.sv,-set CHECK_HANDSHAKE 0)
	$(call core_reset_split_netlist,shift,rtl/vce_ahb.sv,$(CORE_RESET_SPLIT_SHIFT) -set CHECK_READY 0)
	$(call core_reset_split_run,0,func ready shift reach)
	@echo "core-reset-split-proof: PASS"

# Break it with the slave whose registers sampled the core's reset state directly, with a core
# reset of three hclk edges and with an hclk reset of one step
core-reset-split-proof-bad:
	mkdir -p $(FORMAL_OUT)
	cp rtl/vce_ahb.sv $(FORMAL_OUT)/vce_ahb_unsynchronized.sv
	patch --no-backup-if-mismatch --fuzz=0 $(FORMAL_OUT)/vce_ahb_unsynchronized.sv $(CORE_RESET_SPLIT_BAD_SLAVE)
	$(call core_reset_split_netlist,unsynchronized,$(FORMAL_OUT)/vce_ahb_unsynchronized.sv,)
	$(call core_reset_split_netlist,short_core_reset,rtl/vce_ahb.sv,-set CORE_RESET_EDGES 3)
	$(call core_reset_split_netlist,short_hclk_reset,rtl/vce_ahb.sv,-set HCLK_RESET_EDGES 0)
	$(call core_reset_split_run,2,unsynchronized short_core_reset short_hclk_reset)
	@echo "core-reset-split-proof-bad: PASS, every bad input breaks the proof"
