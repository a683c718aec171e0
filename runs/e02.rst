e02: est repeaters, thinned by a setup pass
===========================================

Round e02 ran the script of commit 364d9a0, which removes the wires of the
moved nets before repair and buffers every est net in segments of at most
600 um. Repair found 80 long wires and inserted 170 buffers in 79 nets. Every
check of the sign-off run passed, with the bench added so that the goals
could be computed::

    PASS  electrical   19 of 19 items passed, 65 s
    PASS  slack        42 of 42 items passed, 66 s
    PASS  frozen       6 of 6 items passed, 70 s
    SIGNOFF PARTIAL vce_eco (not signed off): 12 passed; not run: lock, design, coverage, ...

The log showed that setup repair had worked although no path missed::

    [INFO RSZ-0098] No setup violations found
           2b |      46 |       0 |        0 |      0 |     0 |    -0.0% |    1.033 |        0.0 |      0 | u_normalizer.product_low\[0\]\[23\]$_DFF_P_/D
    [INFO RSZ-0059] Removed 46 buffers.
    [INFO RSZ-9903] Rebuilt 1 cones of logic; equivalence checks take longer for it (seconds to many minutes, most at top effort). -skip_pin_swap keeps logic and pin order as they are.

The pass took out 46 of the new repeaters, which left the flip-flops within
their limits only by the margin of the estimate, and it rebuilt the gate
behind est_ready. ``make check-eco-count`` listed u_normalizer._11338_, the
AND gate after the est_ready port buffer, as removed. The netlist stayed
equivalent to the RTL and sign-off's frozen logic check passed, but the
freeze keeps the logic as it is, and the spacing derived for e02 no longer
held on every net.

Round e03 runs the setup repair with -skip_buffer_removal and
-skip_pin_swap, so that it keeps the repeaters and the gates (commit
bae63df).

=====================================  ===============  ======================
Figure (ns), slow / fast               e01              e02
=====================================  ===============  ======================
Error ingress inputs, setup (3.75 in)  +2.770 / +3.748  +2.528 / +3.708
err_ready, setup (4.2 out)             +2.471 / +3.382  +2.467 / +3.381
est outputs, setup (4.2 out)           +1.056 / +2.908  +1.219 / +2.963
est_ready, setup (3.75 in)             +2.075 / +3.517  +1.354 / +3.278
est_ready, hold, fast                  +0.402           +0.589
WNS, func                              +1.032 / +2.875  +1.032 / +2.875
Hold, func                             +0.221 / +0.054  +0.216 / +0.053
WNS, shift                             +2.011 / +6.872  +2.010 / +6.871
Hold, shift                            +0.221 / +0.054  +0.216 / +0.053
TNS, both modes                        0.000            0.000
Added, resized, moved                  9, 2, 66         127, 2, 66 (1 removed)
Nets rerouted (script / sign-off)      148 / 159        279 / 317
Router violations                      0                0
Capacitance violations                 9 pins at slow   0
Equivalence with the RTL               equivalent       equivalent
=====================================  ===============  ======================

The slacks come from ``flow/eco_timing.tcl``, run again on a layout that
the script of commit 364d9a0 rebuilt on the same base with the same figures,
since round e03 had overwritten the original. Not checked by this round: DRC,
LVS, the IR drop and the gate-level simulations.
