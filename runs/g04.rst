g04: release 1.0, sign-off of both revisions
============================================

Run g04 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 58973e8 in a folder beside the locked limits, with an empty build folder
and an empty HOME. It rebuilt the base from the frozen RTL to GDS, ran the ECO
on that base, ran the sign-off command with the release bars on both
configurations side by side, and then the project's own checks of both
revisions and their bad inputs. The whole run took 17.5 minutes.

A first attempt with ``--release --record`` stopped at once, because a release
run compares its figures with the record and may not write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO's figures were then recorded in a run of their own on round e05's
layout (commit a23b01a put them in ``runs/signoff.csv``), and the release run
was started again on the next commit.

Verdict
-------

::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_eco_pins: 9 checks, 0 failed
    check_eco_freeze: 8 checks, 0 failed
    check_eco_count: pass changed_instances: 726 added, resized or moved against at most 1500 (logic cells, antenna diodes and filler cells)
    equiv: PASS, build/vce_eco/final/vce.v is equivalent to the RTL
    check_port_models: every port path of the models agrees with the layout
    signoff: failed: none

The own checks that passed are check-floorplan (63 checks), check-clock-latency,
check-tm2, check-handoff and check-port-models of both revisions, scan-shift
and four-state on both final netlists, equiv-eco and the four ECO checks, and
the bad inputs of the clock insertion, TopMetal2, ECO pin, freeze and count
and port model checks, each of which failed its planted fault.

Figures
-------

=================================  ==================  ==================
Figure                             Base                ECO
=================================  ==================  ==================
Worst slack, func slow (ns)        +1.227 (recovery)   +1.234 (recovery)
Setup, func slow (ns)              +1.316              +1.299 (est_ready)
Output setup, func slow (ns)       +1.278 (bist_dout)  +1.256 (est_data)
Worst slack, func fast (ns)        +2.923              +2.925
Worst slack, shift slow (ns)       +1.631              +1.630
Hold, fast / slow (ns)             +0.054/+0.219       +0.056/+0.225
Placed cells, without fill         27,054              27,219
Cell area (um2)                    515,990             517,187
Wire length (mm)                   2,474.4             2,568.0
Power on the workload (mW)         70.0                70.1
Static IR drop, VDD / VSS          0.042%/0.061%       0.042%/0.061%
clk_core insertion, slow (ns)      1.066 to 1.774      1.066 to 1.774
clk_core skew (ns)                 0.170               0.170
Cells added, moved (frozen)        none                165, 66
Nets rerouted (frozen)             none                348
DRC markers, LVS                   0, clean            0, clean
Coverage, mutants                  100%/100%, 28/30    100%/100%, 28/30
                                   and 19/20           and 19/20
=================================  ==================  ==================

The base's layout equals run g03's, and the ECO's that of round e05. The
largest difference between the Liberty models and flat timing of the layout
was 4.0 ps (BIST, typical corner) on both revisions.

The base's 1,149 hold buffers were followed from each buffer through the
chain to its load, on the final DEF of the same layout in the working build:
714 end on SRAM inputs (444 on A_DIN, 80 on A_ADDR, 190 on the BIST inputs),
181 on flop D and SCD pins, and 254 behind other gates and buffers.

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, and the DRC deck did not check
density. Sign-off holds scan_en constant in both modes. The lock check
compared the project with the locked limits in this run.
