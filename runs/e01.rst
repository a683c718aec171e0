e01: est nets left on one driver
================================

Round e01 was the first run of ``make eco``, with the script of commit
d864332, on a copy of the base's final database whose figures are those of
run g02. It moved the est pins to slots 516 to 581 (x = 2,292.72 to
2,479.92 um), moved the 66 est port buffers beside them and routed 148 nets
again with no router violation. Every port group met its ECO budget at both
corners, but the sign-off run (``--only`` with the checks of the layout)
failed two checks::

    FAIL  electrical   13 of 19 items passed, 68 s
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_normalizer.est_data[8]$_DFFE_PN0P_/Q 379.8 fF (at most 300), u_normalizer.est_data[7]$_DFFE_PN0P_/Q 369 fF (at most 300)
    FAIL  frozen       5 of 6 items passed, 75 s
            fail pin_order: 1 changes: err_data[0] (was top edge after est_ready, is top edge after the corner)

Repair had buffered only 6 of the long nets::

    [INFO RSZ-9914] 6 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.

It judged the others by the placement estimate, which gives these Metal5 runs
about half the capacitance that extraction finds. The net of est_data[8]
(net6102, 1,462 um of route) had 0.19 pF estimated and 0.37 pF on the max RC
SPEF. So nine flip-flops in the normalizer drove their whole est net and the
new port buffer 1.4 mm away on their own, over the 0.30 pF limit. The
pin_order failure is no move: err_data[0] stays in its slot, but with the bus
gone it leads the north edge.

Round e02 removes the moved nets' wires before repair and cuts every est net
into segments of at most 600 um, half the flip-flops' limit on extracted wire
(commit 364d9a0). The frozen table excepts err_data[0] from the pin checks,
and ``make check-eco-pins`` still holds it to its base slot (commit
8774863).

The slacks come from ``flow/eco_timing.tcl`` on each layout's own SPEF
files, under the ECO constraints for func and the base's for shift. The
counts and rerouted nets are the script's and sign-off's.

=====================================  ===============  ===============
Figure (ns), slow / fast               Base             e01
=====================================  ===============  ===============
Error ingress inputs, setup (3.75 in)  +2.774 / +3.749  +2.770 / +3.748
err_ready, setup (4.2 out)             +2.480 / +3.385  +2.471 / +3.382
est outputs, setup (4.2 out)           +2.842 / +3.497  +1.056 / +2.908
est_ready, setup (3.75 in)             +3.257 / +3.905  +2.075 / +3.517
est_ready, hold, fast                  +0.107           +0.402
WNS, func                              +1.032 / +2.875  +1.032 / +2.875
Hold, func                             +0.216 / +0.048  +0.221 / +0.054
WNS, shift                             +2.011 / +6.872  +2.011 / +6.872
Hold, shift                            +0.216 / +0.048  +0.221 / +0.054
TNS, both modes                        0.000            0.000
Added, resized, moved                  none             9, 2, 66
Nets rerouted (script / sign-off)      none             148 / 159
Router violations                      0                0
Capacitance violations                 0                9 pins at slow
Equivalence with the RTL               not run again    equivalent
=====================================  ===============  ===============

Two earlier runs of ``make eco`` stopped in the script and wrote nothing.
The check that the new slots are free took the TopMetal1 supply pins along
the north edge for signal pins, and the dont_touch marks were set before the
filler cells were removed, so the script later met deleted cells. Both were
mended before commit d864332.

Not checked by this round: DRC, LVS, the IR drop and the gate-level
simulations. The goals check ended in an error, because the run left out the
bench, whose figures the locked throughput goal needs.
