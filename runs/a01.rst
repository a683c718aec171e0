a01: cells added after synthesis
================================

Synthesis of the frozen RTL gives 21,202 cells, and the routed layout of run
g02 holds 28,287. Run a01 counts where the 8,162 added cells come from, fixes
the causes that lie in the flow, and rebuilds the layout to GDS with the
fixes. The count is ``scripts/count_added_cells.py`` (``make added-cells``),
which reads the final and the placed DEF and the synthesized netlist, sorts
every added cell by name prefix and by what it drives, and traces each buffer
back to the net it was put on.

The reference is the layout of run g02 (``build/vce``). The flow of commit
aa8d479 was rebuilt through global routing in ``build/cells_before``, and its
global-route DEF came out byte for byte equal to that of g02. The fixed flow
of commit d8bdeb9 was built to GDS in ``build/cells``.

Causes
------

The count of g02 gave the scan_en tree 1,153 cells at a depth of 17, where a
tree of eight loads a buffer over its 4,618 loads needs 664 cells in five
levels. Two steps built it. The timing-driven placement keeps the buffers of
its own repair passes, and these strung scan_en into chains up to 21 deep.
After the clock tree, the flow frees scan_en so that repair sees the shift
paths, which left it timed at the functional period with half the period as
its input budget. Repair then saw 2,436 failing endpoints, the worst on an SCE
pin, and rebuffered the tree for speed::

    [INFO RSZ-0094] Found 2436 endpoints with setup violations.
            0 |  0 |  0 |  0 |  0 |  0 | +0.0% | -5.866 | -3427.3 | 2436 | u_pair3.data\[39\]$_DFF_P_/SCE

The placer's repair passes also left 2,473 rebuffer cells on other nets. The
largest repair trees were on ``_1861_`` (672 cells), the tie-high net that
holds the reset pins of 3,748 flops without a reset, and on ``_1730_`` (402),
the core reset.
Last, the flow's wire estimate took the platform's single signal value of
2.07 ohm/um, about three times Metal4 and Metal5. The routed DEF of g02 puts
most of the length of nets over 300 um on those layers:

=================  ========  ========  ========  ========
Routed nets        Metal2    Metal3    Metal4    Metal5
=================  ========  ========  ========  ========
under 100 um       42.5%     47.0%     8.4%      2.2%
100 to 300 um      11.8%     31.2%     27.1%     29.9%
300 to 1,000 um    6.5%      24.7%     27.1%     41.7%
1,000 um and more  3.4%      18.0%     24.0%     54.6%
=================  ========  ========  ========  ========

Changes
-------

Commit 5f6f3e9 builds the scan_en tree at placement, once the timing-driven
placement is done. It removes the six buffers that synthesis had put on
scan_en, clusters the loads by place with at most eight to a buffer, puts each
buffer at its cluster's centre, and repeats this level by level up to a root
buffer at the port. The placement log shows the tree::

    scan: 6 buffers taken off scan_en, 4618 loads
    scan: scan_en tree level 0, 578 sg13g2_buf_2 for 4618 loads
    scan: scan_en tree level 1, 73 sg13g2_buf_4 for 578 loads
    scan: scan_en tree level 2, 10 sg13g2_buf_8 for 73 loads
    scan: scan_en tree level 3, 2 sg13g2_buf_8 for 10 loads
    scan: scan_en tree level 4, 1 sg13g2_buf_8 for 2 loads
    scan: scan_en tree of 664 buffers and depth 5 for 4618 loads

The tree's nets are set dont_touch, and scan_en is dont_touch during the
timing-driven placement too. After the clock tree, scan_en now has a maximum
delay of 30 ns (the 40 ns shift cycle less the tester's quarter) in place of
the functional period. Its hold check is kept. The timing-driven placement now
runs with ``-keep_resize_below_overflow 0``, so that only the flow's own
repair steps change the netlist. With that, repair splits the tie-high net into
989 tie cells where the placer had built a buffer tree.

Commit d8bdeb9 sets the signal wire values per direction from the layer
values. Resistance follows the layer mix of the nets over 300 um (1.00 and
1.01 ohm/um) and capacitance that of all routed wire (0.132 and 0.168 fF/um).

Added cells
-----------

``make added-cells`` on the final DEF of each build.

======================  ========  ========
Origin                  g02       a01
======================  ========  ========
Clock trees             1,455     1,448
SRAM clock buffers      8         8
Port buffers            383       395
scan_en tree            1,153     664
Design repair           3,919     2,218
Setup repair            262       874
Hold padding            978       1,134
Antenna diodes          4         1
Other                   0         0
Added                   8,162     6,742
Synthesized, kept       20,125    20,265
Synthesized, removed    1,077     937
Placed                  28,287    27,007
======================  ========  ========

In g02 the design repair row holds 2,473 rebuffer cells of the placer, 659
fanout, 246 slew and 21 capacitance buffers and 520 tie cells. In a01 it holds
989 tie cells, 617 slew, 554 fanout and 58 capacitance buffers. The setup row
grew because the rebuffer cells of the clock stage now go to data paths
instead of scan_en. Hold padding grew by 156 cells, which this run did not
trace further.

The nets that took the most added buffers (tie cells are not counted here,
since they drive from no net):

====  ======================  =====  ======================  =====
Rank  g02                     Cells  a01                     Cells
====  ======================  =====  ======================  =====
1     scan_en                 1,158  scan_en                 664
2     _1861_ (tie high)       672    clk_core                492
3     clk_core                536    u_pilot._0001_          188
4     _1730_ (core reset)     402    _1730_ (core reset)     159
5     u_pilot._0001_          185    _1680_                  60
6     _1680_                  94     u_ingress._001_         52
7     _0013_                  52     u_pilot._0002_          51
8     _0012_                  47     _0013_                  39
9     u_pilot._0002_          46     u_normalizer._00064_    38
10    u_ingress._001_         42     u_normalizer._00063_    36
11    _0011_                  38     u_normalizer._00060_    32
12    hresetn                 38     u_normalizer._00062_    30
13    _1681_                  35     u_normalizer._00061_    29
14    u_normalizer._00063_    35     u_normalizer._00066_    29
15    _1667_                  33     u_normalizer._00065_    28
16    u_normalizer._00062_    31     u_normalizer._00067_    28
17    u_normalizer._00060_    30     u_bank5._0065_          24
18    u_normalizer._00066_    30     _0012_                  23
19    u_normalizer._00064_    29     hclk                    23
20    _1659_                  28     u_bank3._0065_          23
====  ======================  =====  ======================  =====

The ``u_normalizer``, ``u_pilot`` and ``u_bank`` nets are the outputs of
clock gates, each with its own subtree.

Figures
-------

Placement and global routing were measured in one session a build, with the
platform's wire values for both so that the estimates match, the functional
constraints and the slow and fast corners. Placement has ideal clocks and no
hold repair yet. Power is ``report_power`` at the typical corner on the
global routes, with the timer's default activity (inputs toggling at 0.1 a
clock period), so it compares the two builds and is not the workload's figure.
The routed figures are those of the sign-off command.

=====================================  =============  =============
Figure                                 g02            a01
=====================================  =============  =============
Placement, standard cells              24,867         23,989
Placement, cell area (um2)             479,990        476,543
Placement, setup WNS slow / fast (ns)  +0.610/+2.645  +0.467/+2.035
Placement, TNS (ns)                    0.00           0.00
Global route, cells                    28,287         27,007
Global route, cell area (um2)          523,478        513,781
Global route, setup WNS slow (ns)      +1.069         +1.190
Global route, setup WNS fast (ns)      +2.721         +2.517
Global route, hold WNS slow (ns)       +0.212         +0.154
Global route, hold WNS fast (ns)       +0.048         +0.049
Global route, TNS setup and hold (ns)  0.00           0.00
Global route, tightest gcell           97%            94%
Power, typical, default activity (mW)  77.4           77.7
Routed, setup slack func slow (ns)     +1.072         +1.272
Routed, setup slack shift slow (ns)    +1.955         +3.639
Routed, hold slack fast (ns)           +0.048         +0.050
Routed, hold slack func slow (ns)      +0.213         +0.225
Routed, wire length (mm)               2,718.6        2,457.9
Routed, clock skew (ns)                0.188          0.183
Routed, port register skew (ns)        0.106          0.072
Router violations                      0              0
=====================================  =============  =============

The sign-off command ran with ``--only slack,electrical,clocks,placement,
routing,antenna,goals`` on ``build/cells``::

    PASS  placement    3 of 3 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        42 of 42 items passed, 61 s
    PASS  routing      6 of 6 items passed, 120 s
    PASS  clocks       16 of 16 items passed, 137 s
    ERROR goals        2 of 3 items passed, 0 s
            error beat_lane_cycles: this run measured no figure bench_beat_cycles

The goal that failed reads a figure of the testbench, which this selection
left out. The die-area goal passed. ``make check-floorplan`` passed 63 checks
and ``make check-clock-latency`` passed at all three corners (slow clk_core
insertion 1.079 to 1.777 ns). ``make equiv-place`` proved the placed netlist
equal to the RTL, and the scan shift and four-state simulations passed on the
final netlist, with the shift through every chain driven over the new tree.

Sign-off holds scan_en constant in both modes, so no check of the command
times its tree. It was timed here in a session on the final DEF and SPEF with
the shift constraints and scan_en freed. Its clk_core paths meet setup with
25.25 ns to spare at the slow corner and hold with +0.23 ns at the fast one,
where the tree of g02 missed hold by 0.44 ns. The SCE pins of the hclk flops
read -4.44 ns against the 10 ns bound that the shift constraints set on
crossings from clk_core to hclk (g02: -1.31 ns), since the scan_en port is
declared on clk_core. Both trees pass that only because scan_en is static
while the clocks run.

Not checked
-----------

Repair resized the tree's buffers (the root is a ``sg13g2_buf_2`` in the final
netlist), since only its nets are dont_touch. The effect of each change alone
was not measured, because the changes were judged together. The hold padding
that grew was not traced. DRC, LVS, IR drop, power on the workload, the
testbench on the netlists and the equivalence and crossing checks of the
sign-off command were not run.
