e03: ECO layout that passes
===========================

Round e03 ran the script of commit bae63df, in which setup repair may neither
remove buffers nor rebuild logic. Repair inserted the same 170 repeaters in
79 nets as in e02, setup repair changed nothing, and hold repair added 3
buffers and resized 2 port buffers of the error ingress. The router routed
325 nets again, ended with no violation and cured 22 antenna violations with
jumpers, so ``check_antennas`` found none and no diode was added::

    [INFO RSZ-0038] Inserted 170 buffers in 79 nets.
    [INFO RSZ-9905] With -skip_pin_swap the logic keeps its form too. -remap rebuilds it: shorter paths, longer equivalence checks.
    [INFO RSZ-0098] No setup violations found
    eco: 173 added, 2 resized, 66 moved (filler cells aside), 325 nets routed again, 0 router violations, 0 antenna violations

Every check of the sign-off run passed (bench, frozen, equiv, slack,
electrical, clocks, placement, routing, antenna, goals, sdc and
constrained), and so did ``make check-eco-pins``, ``check-eco-freeze``,
``check-eco-count``, ``check-eco-clock-latency`` and ``equiv-eco``::

    PASS  frozen       6 of 6 items passed, 76 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=1.0733 hold_slack_ns=0.050096 timed_endpoints=22160 beat_lane_cycles=32 eco_changed_cells=241
    check_eco_count: pass changed_instances: 241 added, resized or moved against at most 1500 (logic cells and antenna diodes, filler cells not counted)
    equiv: PASS, build/eco_dev/final/vce.v is equivalent to the RTL

The worst est output path is the longest est net, est_data[16]. Sign-off
gives it +1.111 ns at the slow corner, and the flow's own timing reads it
on two sg13g2_buf_1 repeaters::

    0.670    2.310 ^ u_normalizer.est_data[16]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.865    3.175 ^ max_length9080/X (sg13g2_buf_1)
    0.847    4.022 ^ max_length9081/X (sg13g2_buf_1)
    0.400    4.421 ^ output6101/X (sg13g2_buf_1)
             0.998   slack (MET)

The repeaters' output slew reaches 0.87 ns, against the kit's limit of
2.51 ns. Without the 46 repeaters that e02 lost, the est outputs were 0.22 ns
faster at the slow corner, but the spacing now holds on every est net.

=====================================  ======================  ===============
Figure (ns), slow / fast               e02                     e03
=====================================  ======================  ===============
Error ingress inputs, setup (3.75 in)  +2.528 / +3.708         +2.549 / +3.715
err_ready, setup (4.2 out)             +2.467 / +3.381         +2.471 / +3.382
est outputs, setup (4.2 out)           +1.219 / +2.963         +0.998 / +2.892
est_ready, setup (3.75 in)             +1.354 / +3.278         +1.587 / +3.356
est_ready, hold, fast                  +0.589                  +0.542
WNS, func                              +1.032 / +2.875         +0.998 / +2.875
Hold, func                             +0.216 / +0.053         +0.223 / +0.055
WNS, shift                             +2.010 / +6.871         +2.010 / +6.871
Hold, shift                            +0.216 / +0.053         +0.223 / +0.055
TNS, both modes                        0.000                   0.000
Added, resized, moved                  127, 2, 66 (1 removed)  173, 2, 66
Nets rerouted (script / sign-off)      279 / 317               325 / 357
Router violations                      0                       0
Capacitance violations                 0                       0
Equivalence with the RTL               equivalent              equivalent
=====================================  ======================  ===============

Sign-off counted 357 rerouted nets against the script's 325. The router
shifted the wires of 32 untouched nets to make way, one of them the clock net
clknet_leaf_10_u_ingress__001_. Its cells, places and sinks are unchanged,
and the clock checks passed (clk_core insertion 1.002 to 1.713 ns at the slow
corner). The script of commit 22d68c4, which keeps the base's own dont_touch
marks and lets each antenna round reroute only what it adds, wrote the same
DEF on the same base.

Not checked by this round: DRC, LVS, the IR drop, the gate-level simulations,
the hand-off views and the port models. The base was a copy of run g02's
layout, so the round has to be repeated on the rebuilt base.
