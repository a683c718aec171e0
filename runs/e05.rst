e05: ECO fillers kept in place
==============================

Round e04 passed every check that it ran, but it refilled every row from
scratch. The filler placement fills each gap from its west end, so a new cell
in a row shifts every filler east of it, and ``check-eco-count`` found 4,521
fillers added, 4,450 removed and 111 resized for 231 changed logic cells::

    check_eco_count: filler cells     4521 added,   4450 removed,    111 resized,      0 moved

Fillers are instances, and the requirements' limit of 1,500 instances added,
resized or moved names no exception for them. Round e05 (commit 90d6dbb) notes the base's fillers before removing them, puts back under its
own name every one that no cell of the ECO overlaps, and lets the filler
placement fill only the gaps beside the ECO's cells. ``check-eco-count`` now
counts fillers into the 1,500, and its bad input was moved to 1,500 and 1,501
changes with 200 fillers among them.

The round ran on the base of run g03 (``build/vce``). Nothing else changed, so
the logic cells, routes and slack are those of e04::

    eco: 165 added, 0 resized, 66 moved (filler cells aside), 307 nets routed again, 0 router violations, 0 antenna violations
    eco: 495 filler cells added, 280 removed
    check_eco_count: filler cells      367 added,    152 removed,    128 resized,      0 moved
    check_eco_count: pass changed_instances: 726 added, resized or moved against at most 1500 (logic cells, antenna diodes and filler cells)

==========================================  ===================  =================
Figure                                      e04                  e05
==========================================  ===================  =================
Error ingress inputs, setup slow / fast     +2.688 / +3.745      same
err_ready, setup slow / fast                +2.408 / +3.359      same
est outputs, setup slow / fast              +1.256 / +2.984      same
est_ready, setup slow / fast                +1.299 / +3.240      same
Worst check, func slow / fast (ns)          +1.234 / not read    +1.234 / +2.925
Hold, func slow / fast (ns)                 not read / +0.056    +0.225 / +0.056
Worst check, shift slow / fast (ns)         not read             +1.630 / +6.748
Hold, shift slow / fast (ns)                not read             +0.225 / +0.056
TNS, both modes (ns)                        0.000                0.000
Logic cells added, resized, moved           165, 0, 66           165, 0, 66
Filler cells added, resized, removed        4,521, 111, 4,450    367, 128, 152
Changed instances, fillers included         4,863                726
Nets routed again (script)                  307                  307
Nets rerouted (sign-off)                    348                  348
Router violations                           0                    0
DRC markers (kit deck)                      not run              0
Equivalence with the RTL                    equivalent           equivalent
==========================================  ===================  =================

The e05 column's figures for both modes, TNS, rerouted nets and DRC come
from the release run g04, which rebuilt this layout. The port-group figures
are the sign-off command's, from a run with
``--only bench,frozen,equiv,slack,electrical,clocks,placement,routing,
antenna,goals,sdc,constrained,corners,parasitics`` on ``build/vce_eco``, which
passed every check it ran (eco_changed_cells=231, setup_slack_ns=1.2342,
hold_slack_ns=0.056012). ``check-eco-pins``, ``check-eco-freeze`` and
``check-eco-clock-latency`` passed. DRC, LVS and the IR drop were left to the
release run g04, which rebuilt this layout from a clean checkout and signed it
off (0 DRC markers, LVS clean, 0.061% drop on VSS).
