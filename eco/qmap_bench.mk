# Testbench checks of the quarter-turn mapping change

QMAP_BENCH_OUT := build/qmap_bench
QMAP_TURNS := $(QMAP_SRC)/tests/cases/pilot_vectors_qmap.hex
QMAP_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(QMAP_BUILD)/synth/$(DESIGN).v)
QMAP_NETLIST_OUT = $(QMAP_BENCH_OUT)/netlist/$(subst /,_,$(patsubst build/%,%,$(basename $(QMAP_NETLIST))))

.PHONY: qmap-turns qmap-turns-bad bench-released-netlist bench-released-netlist-bad

# Derive the QMAP = 1 turns again and compare them with the patched bench's table
qmap-turns: qmap-sources
	python3 eco/quarter_turns.py --check $(QMAP_TURNS)

# Bad inputs: a wrong polynomial and a table with one turn changed must both be reported
qmap-turns-bad: qmap-sources
	mkdir -p $(QMAP_BENCH_OUT)/turns_bad
	sed -E '4s/^(001 [0-3] [0-3] [0-3] [0-3]) 3 /\1 2 /' $(QMAP_TURNS) > $(QMAP_BENCH_OUT)/turns_bad/corrupt.hex
	if cmp -s $(QMAP_TURNS) $(QMAP_BENCH_OUT)/turns_bad/corrupt.hex; then \
	    echo "qmap-turns-bad: FAIL, the turn to corrupt is not in $(QMAP_TURNS)"; exit 1; \
	fi
	python3 eco/quarter_turns.py --polynomial 11,2,0 --check $(QMAP_TURNS) > $(QMAP_BENCH_OUT)/turns_bad/polynomial.log; \
	    status=$$?; tail -n 2 $(QMAP_BENCH_OUT)/turns_bad/polynomial.log; \
	    if [ $$status -eq 0 ] || ! grep -q 'misses the released table' $(QMAP_BENCH_OUT)/turns_bad/polynomial.log; then \
	        echo "qmap-turns-bad: FAIL, x^11 + x^2 + 1 was not reported"; exit 1; \
	    fi
	python3 eco/quarter_turns.py --check $(QMAP_BENCH_OUT)/turns_bad/corrupt.hex > $(QMAP_BENCH_OUT)/turns_bad/corrupt.log; \
	    status=$$?; tail -n 2 $(QMAP_BENCH_OUT)/turns_bad/corrupt.log; \
	    if [ $$status -eq 0 ] || ! grep -q 'mismatch at seed 001 tone 4:' $(QMAP_BENCH_OUT)/turns_bad/corrupt.log; then \
	        echo "qmap-turns-bad: FAIL, the changed turn of seed 001 at tone 4 was not reported"; exit 1; \
	    fi
	@echo "qmap-turns-bad: PASS, both bad inputs were reported"

# Released runs of the unchanged testbench but the register run on a netlist of the change
# The register run writes the inverse of every value it reads back, which sets QMAP, so it is left out.
bench-released-netlist:
	tools/sim/bench_netlist.sh --netlist $(QMAP_NETLIST) --design design.json --skip "+test=ahb" --out $(QMAP_NETLIST_OUT)

# Bad input: the register run on the same netlist must fail at the WINDOW read-back
bench-released-netlist-bad:
	tools/sim/bench_netlist.sh --netlist $(QMAP_NETLIST) --design design.json --only "+test=ahb" \
	    --out $(QMAP_NETLIST_OUT)_bad > $(QMAP_NETLIST_OUT)_bad.log 2>&1; \
	    status=$$?; grep -E '^bench-netlist: test=|^BENCH FAIL' $(QMAP_NETLIST_OUT)_bad.log | head -n 4; \
	    if [ $$status -eq 0 ]; then \
	        echo "bench-released-netlist-bad: FAIL, the register run passed on $(QMAP_NETLIST)"; exit 1; \
	    fi; \
	    if ! grep -q '^BENCH FAIL: ahb: read back: WINDOW reads' $(QMAP_NETLIST_OUT)_bad.log; then \
	        echo "bench-released-netlist-bad: FAIL, the register run failed without naming the WINDOW read-back"; exit 1; \
	    fi
	@echo "bench-released-netlist-bad: PASS, the register run failed at the WINDOW read-back"
