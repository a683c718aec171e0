g02: sign-off from a clean checkout
===================================

Run g02 is ``make signoff`` on a fresh clone of commit 67659ae, the commit
that declares the RTL freeze, with an empty build folder. It rebuilt every
stage from synthesis to the merged GDS, ran the whole sign-off command and
then the project's own checks. The layout is the same as in run g01, because
the RTL and the flow scripts had not changed, and every figure came out equal.
The changes since g01 were outside the layout: the extended testbench, the
reset declaration of hresetn, the IR-drop feed points and the open items.

The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     5 of 5 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 168 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 236 s
    PASS  rtl          7 of 7 items passed, 410 s
    PASS  ir           2 of 2 items passed, 432 s
            note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 264 points of power.sources
    PASS  lvs          10 of 10 items passed, 579 s
    PASS  drc          3 of 3 items passed, 1809 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 30 checks passed (the lines above are a selection). The project's own
checks then passed as well::

    check_floorplan: 61 checks, 0 failed
    clock_latency: pass slow clk_core insertion: 0.960 to 1.653 ns, register mean 1.573 ns
    clock_latency: pass slow hclk insertion: 0.927 to 1.005 ns, register mean 0.964 ns
    check_tm2: read 0 TopMetal2 shapes (0 after merging) in vce of build/vce/final/vce.gds
    scan-shift: chain lengths from build/vce/place/place.log: 643 643 643 644 643 643 644 74
    scan-shift: PASS
    four-state: PASS
    signoff: failed: none

==================================  ==============
Figure                              g02
==================================  ==============
Setup slack, func, slow (ns)        +1.072
Setup slack, shift, slow (ns)       +1.955
Hold slack, fast (ns)               +0.048
Hold slack, slow (ns)               +0.213
clk_core insertion, slow (ns)       0.960 to 1.653
Clock skew (ns)                     0.188
Port register skew (ns)             0.106
Clock slew, typical (ps)            55
Synthesized cells                   21,202
Placed cells (no fill)              28,287
Flip-flops                          4,577
Utilization at first placement      55.01%
Utilization, final                  56.4%
Die                                 2,491.20 x 1,251.18 um
Static IR drop, worst rail          0.044% (0.53 mV)
Power, workload                     70.2 mW (51.0 mW in the SRAMs)
Router violations, DRC markers      0, 0
Coverage, lines and branches        100%, 100%
Mutants caught                      28 of 30, 19 of 20 in control
==================================  ==============

The worst paths, from the sign-off command's reports::

    setup, func, slow    +1.072  u_bank5.read_data[50] -> scan_out[2] (output port, 4.167 ns budget)
    setup, func, slow    +1.111  u_normalizer.recip_pair[4] -> u_normalizer.product_low[0][23]
    setup, func, slow    +1.215  u_regs.g_line[10].seed[8] -> scan_out[4] (output port)
    hold, func, fast     +0.048  ahb_addr[8] (input port) -> u_ahb.bridge_address[6]
    hold, func, fast     +0.053  ahb_wdata[0] (input port) -> u_ahb.bridge_wdata[0]
    hold, func, fast     +0.057  err_data[31] (input port) -> u_ingress.beat_data[31]

The worst internal setup path is the normalizer's partial product, and the
worst hold paths are port inputs whose minimum delay is zero. The static drop
was 0.044% on VDD (0.532 mV, at a clk_core buffer at (2055.1, 729.0) um) and
0.039% on VSS (0.467 mV). Global routing had no gcell over capacity (the
tightest at 97%), detailed routing ended with no violation, and antenna repair
left no violation.

Not checked by this run: the hand-off views, which ``make check-handoff``
reads back since commit e8a78e9, and the ECO revision, which is not built
yet. The three surviving mutants are listed in the README with the reason
that no test reaches them.
