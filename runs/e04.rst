e04: the same script on a rebuilt base
======================================

Round e04 ran the script of commit b272905 unchanged on a copy of a base
that the base flow had rebuilt during its rework of the scan_en tree and the
wire estimates. That base has 27,054 placed cells without filler cells,
1,233 fewer than run g02's, and other instance and net names. The round was
made to see whether the ECO needs anything of the base beyond what it finds
by query.

It found the same slots (516 to 581, x = 2,292.72 to 2,479.92 um) and 278
cells on the interface paths. Repair found 81 long wires and inserted 165
repeaters in 77 nets, hold repair changed nothing, and the router routed 307
nets again with no violation and cured 17 antenna violations with jumpers::

    [INFO RSZ-0038] Inserted 165 buffers in 77 nets.
    eco: 165 added, 0 resized, 66 moved (filler cells aside), 307 nets routed again, 0 router violations, 0 antenna violations

Every check of the sign-off run passed, with the figures
setup_slack_ns=1.2342, hold_slack_ns=0.056012 and eco_changed_cells=231, and
so did ``make equiv-eco``, ``check-eco-pins``, ``check-eco-freeze``,
``check-eco-count`` and ``check-eco-clock-latency`` (clk_core insertion
1.066 to 1.774 ns at the slow corner)::

    PASS  frozen       6 of 6 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 79 s
    PASS  slack        42 of 42 items passed, 80 s
    check_eco_count: pass changed_instances: 231 added, resized or moved against at most 1500 (logic cells and antenna diodes, filler cells not counted)

No change to the script followed. The base that is signed off again must
still get its own round.

=====================================  ===============  ===============
Figure (ns), slow / fast               Rebuilt base     e04
=====================================  ===============  ===============
Error ingress inputs, setup (3.75 in)  +2.973 / +3.826  +2.732 / +3.777
err_ready, setup (4.2 out)             +2.327 / +3.327  +2.320 / +3.322
est outputs, setup (4.2 out)           +2.825 / +3.497  +1.144 / +2.945
est_ready, setup (3.75 in)             +3.164 / +3.866  +1.313 / +3.261
est_ready, hold, fast                  +0.129           +0.607
WNS, func                              +1.227 / +2.930  +1.144 / +2.891
Hold, func                             +0.217 / +0.051  +0.226 / +0.061
WNS, shift                             +1.652 / +6.780  +1.649 / +6.779
Hold, shift                            +0.217 / +0.051  +0.226 / +0.061
TNS, both modes                        0.000            0.000
Added, resized, moved                  none             165, 0, 66
Nets rerouted (script / sign-off)      none             307 / 348
Router violations                      0                0
Capacitance violations                 0                0
Equivalence with the RTL               not run          equivalent
=====================================  ===============  ===============

Sign-off counted 348 rerouted nets, 41 more than the script routed, for the
reason given in round e03. Not checked by this round: DRC, LVS, the IR drop,
the gate-level simulations, the hand-off views and the port models.
