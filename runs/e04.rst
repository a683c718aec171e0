e04: the ECO on the signed-off base of run g03
==============================================

Round e04 ran the script of commit b272905 unchanged on a copy of the base's
final database in ``build/vce/final``, whose DEF run g03 found byte for
byte equal to its signed-off build of commit 347c7bf. That base has 27,054
placed cells without filler cells, 1,233 fewer than run g02's, and other
instance and net names, since the base flow now builds a planned scan_en
tree and keeps the placer's repairs out.

The script found the same slots (516 to 581, x = 2,292.72 to 2,479.92 um)
and 278 cells on the interface paths. Repair found 81 long wires and
inserted 165 repeaters in 77 nets, hold repair changed nothing, and the
router routed 307 nets again with no violation and cured 17 antenna
violations with jumpers::

    [INFO RSZ-0038] Inserted 165 buffers in 77 nets.
    eco: 165 added, 0 resized, 66 moved (filler cells aside), 307 nets routed again, 0 router violations, 0 antenna violations

Every check of the sign-off run passed (bench, frozen, equiv, slack,
electrical, clocks, placement, routing, antenna, goals, sdc and
constrained), and so did ``make equiv-eco``, ``check-eco-pins``,
``check-eco-freeze``, ``check-eco-count`` and
``check-eco-clock-latency`` (clk_core insertion 1.066 to 1.774 ns at the
slow corner)::

    PASS  frozen       6 of 6 items passed, 99 s
    PASS  slack        42 of 42 items passed, 80 s
    figures: ... setup_slack_ns=1.2342 hold_slack_ns=0.056012 timed_endpoints=22160 beat_lane_cycles=32 eco_changed_cells=231
    output_setup/func/slow_1p08V_125C 1.2561 ns (at least 0), u_normalizer.est_data[37]$_DFFE_PN0P_/Q to est_data[37]
    setup/func/slow_1p08V_125C 1.2992 ns (at least 0), est_ready to u_normalizer.last_sent$_DFF_PN0_/D

No change to the script followed. The slacks below come from
``flow/eco_timing.tcl`` on each layout's own SPEF files, and the base
column gives the g03 base under the ECO budgets.

=====================================  ===============  ===============
Figure (ns), slow / fast               g03 base         e04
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

The error ingress inputs lost 0.24 ns at the slow corner. Ten err_data nets
run over 600 um from their port buffer to their register, so the spacing gave
each a repeater, as on err_data[86]::

    0.293    5.734 ^ input13564/X (sg13g2_buf_1)
    0.633    6.366 ^ max_length16360/X (sg13g2_buf_1)
             2.732   slack (MET)

The other 155 repeaters are on the est nets.

Sign-off counted 348 rerouted nets, 41 more than the script routed. The
router shifted wires of untouched nets to make way, four of them leaf nets of
the clock tree (clknet_leaf_6_u_ingress__001_, clknet_leaf_88, _95 and
_107_u_pilot__0001_), whose cells, places and sinks are unchanged.

Not checked by this round: DRC, LVS, the IR drop, the gate-level
simulations, the hand-off views and the port models, which the whole
sign-off of the ECO revision runs.
