g03: sign-off of the closed base revision
=========================================

Run g03 is ``make signoff-base SIGNOFF_FLAGS=--record`` on a clean clone of
commit 347c7bf, with an empty build folder and an empty HOME. It rebuilt the
base from the frozen RTL to GDS, ran the sign-off command with ``--record``
(which rewrote ``runs/signoff.csv``), and then the project's own checks of the
base. The whole run took 26 minutes. Its final database is the start of the
ECO revision.

The layout differs from run g02 by the changes of run a01 (a planned scan_en
tree, no placer repairs, wire values from the routed layers), by dont_touch on
the scan_en tree's buffers, and by one SPEF per RC corner for the own checks
and the hand-off. The clone's DEF is byte for byte the one that the working
build made from the same scripts.

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 86 s
    PASS  routing      6 of 6 items passed, 351 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  lvs          10 of 10 items passed, 524 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    ...
    signoff: failed: none

The lock check had nothing to compare, because the clone stood outside the
project's own folder, where the locked copy is found. The same commit's lock
check passes in the project's folder and in CI. The own checks that passed
are check-floorplan, check-clock-latency, check-tm2, check-handoff-base,
check-port-models-base, scan-shift and four-state on the final netlist, and
the bad inputs of the clock insertion and TopMetal2 checks.

Worst paths
-----------

=========================  ====================================================  =========
Check, mode, corner        Path                                                  Slack (ns)
=========================  ====================================================  =========
recovery, func, slow       u_core_reset.second to u_normalizer.est_data[6]       +1.227
setup, func, slow          u_normalizer.recip_pair[26] to product_high[3][23]    +1.316
output setup, func, slow   u_normalizer.select_data[59] to bist_dout[59]         +1.278
setup, func, typical       bist_sel[1] to u_bist.bank_men[2]                     +2.436
setup, func, fast          bist_sel[1] to u_bist.bank_men[2]                     +2.923
recovery, shift, slow      rst_core_n to u_normalizer.est_data[6]                +1.631
setup, shift, slow         u_ahb.bridge_address[2] to u_regs.recip[8]            +3.557
hold, both modes, fast     ahb_wdata[0] to u_ahb.bridge_wdata[0]                 +0.054
hold, both modes, typical  ahb_wdata[0] to u_ahb.bridge_wdata[0]                 +0.115
hold, both modes, slow     ahb_wdata[0] to u_ahb.bridge_wdata[0]                 +0.219
output hold, fast          u_normalizer.est_data[6] to est_data[6]               +0.136
=========================  ====================================================  =========

Figures
-------

=================================  ==============  ==============
Figure                             g02             g03
=================================  ==============  ==============
Setup slack, func slow (ns)        +1.072          +1.227
Setup slack, shift slow (ns)       +1.955          +1.631
Hold slack, fast / slow (ns)       +0.048/+0.213   +0.054/+0.219
Placed cells, without fill         28,287          27,054
Cell area (um2)                    523,474         515,990
Utilization at the end             56.4%           56.2%
Wire length (mm)                   2,718.6         2,474.4
Power on the workload (mW)         70.2            70.0
Static IR drop, VDD / VSS          0.044%/0.039%   0.042%/0.061%
clk_core insertion, slow (ns)      1.713           1.774
clk_core skew (ns)                 0.188           0.170
DRC markers, LVS                   0, clean        0, clean
=================================  ==============  ==============

The shift figure is lower because the worst shift path is now the recovery
of est_data[6] from rst_core_n, which the flow times at the functional
period only. The clock insertion figures are those of ``make
check-clock-latency``, which reads each corner with its own RC (max RC at
slow). The worst drop on VSS (0.737 mV at u_regs._2144_) is higher than in
g02 and still 50 times under the limit of 3%.

The IR-drop estimate of run p02 (0.46% on VDD and 1.18% on VSS, on the placed
design) that the integration notes used to quote was dropped rather than
explained. No committed script made it, so the grid, via model and feed
points that it read cannot be traced, and it no longer describes the layout.
Sign-off's figure comes from the routed layout, the workload's activity and
the feed points that ``signoff/vce.common.toml`` lists.

Added cells
-----------

``make added-cells`` on the final DEF (``scripts/count_added_cells.py``).

======================  ========  ========
Origin                  g02       g03
======================  ========  ========
Clock trees             1,455     1,448
SRAM clock buffers      8         8
Port buffers            383       395
scan_en tree            1,153     664
Design repair           3,919     2,268
Setup repair            262       756
Hold padding            978       1,149
Antenna diodes          4         1
Added                   8,162     6,689
Synthesized, removed    1,077     837
Placed                  28,287    27,054
======================  ========  ========

The design repair row of g03 holds 989 tie cells, which repair put on the
reset pins of the flops without a reset in place of the placer's buffer tree
of g02, and 653 slew, 561 fanout and 65 capacitance buffers. The scan_en tree
is 664 sg13g2_buf_2, buf_4 and buf_8 in five levels, all at their planned
sizes.

Not checked
-----------

The sign-off command holds scan_en constant in both modes, so the scan_en
tree is timed only by the flow (run a01). The hold padding that grew by 171
cells from g02 was not traced. Density fill was not checked by the DRC
deck (its own note). The SRAMs are black boxes to DRC and LVS.
