VCE revision C
==============

Revision C (configuration ``vce_c``) is revision B laid out again for power
and area. It keeps revision B's outline (die 2,491.20 x 1,251.18 um), every
pin in its base place, the modes, budgets and layers, the spare rules (every
placed cell within 150 um of a spare of each kind, a spare flop usable by a
metal-only change) and the planned core reset trees. Its sign-off limits are
those of vce with two more goals: workload power at most 70.0 mW, which is
the base's figure, and standard-cell area at most 545,000 um2. Revision B
gives 72.6 mW and 561,031 um2.

You build it with ``make REVISION=C`` and any stage target, in
``build/vce_c``. It runs the base's flow scripts with revision B's settings
and then its own (``flow/revision_c.tcl``), and it uses the technology LEF's
via resistance in every stage, as the derivative ``vce_s`` does. Its RTL is a
copy of the frozen RTL with clock gates added by a patch (see RTL clock
gating below).

The plan below was written from the breakdown of revision B's power and
area and from short trial runs of the clock stage on revision B's
placement. It was then reviewed (cases E1 to E5 and C1 to C7 in
:doc:`design_review`), and corrected by those cases and by the first round.

Where the power goes
--------------------

The breakdown is made from sign-off's own power run of the released
revision B (run c00, ``signoff run signoff/vce_b.toml --only power``), which
gives 72.694 mW at the typical corner (typ_1p20V_25C, 1.20 V, 25 C) with the
workload's activity from its gate-level simulation and the typical SPEF.
``make REVISION=B power-breakdown POWER_RUN=...`` reads its per-instance
table and activity, the final and placed DEF and the Liberty
(``scripts/power_breakdown.py``). The instance lines add up to sign-off's
figure to 0.0001 mW.

================================  ======  =========  ========
Group                              Cells   Area um2  Power mW
================================  ======  =========  ========
SRAM macros                            8  1,200,819    51.019
Clock tree, ungated                  569      9,774     5.725
Clock tree feeding spares only        90      1,419     0.623
Clock tree behind the RTL gates      954     16,487     0.888
Clock gates, SRAM clock buffers       49      1,454     0.190
Flops on ungated clocks            1,564     99,429     8.236
Flops on gated clocks              3,013    191,604     2.848
Spare flops                          228     14,479     1.185
Data logic                        15,685    151,453     1.451
Added buffers and ties             5,511     49,673     0.529
Spare gates, ties and diodes       2,850     27,303     0.000
Total                             30,521  1,763,895    72.694
================================  ======  =========  ========

Each SRAM line is 6.37 to 6.38 mW. Every bank is accessed in 82.6% of the
cycles (A_MEN duty), and every access is a read or a write. The SRAM's
typical Liberty gives 68.9 pJ for a read and 80.0 pJ for a write on A_CLK,
whatever the slew and load, so eight banks at 120 MHz draw 59.1 to 61.0 mW
by the real access count (48.5 to 50.3 mW from the slow Liberty). Sign-off's
51.0 mW is lower because the power tool weights each state of A_CLK by the
product of independent pin duties: it puts 20% of the cycles into a read and
write state and 20% into a selected cycle with neither, which the workload
never has. That reading of the typical Liberty gives exactly sign-off's
50.972 mW of internal power. The goal is judged on sign-off's figure, so the
SRAM share stands at 51.0 mW, and revision C must not change the idle values
of A_WEN and A_REN, which would move it without a change in the real energy.

The rest, 21.7 mW, is clock power for the most part. A flop on an ungated
clock draws about 5.2 uW at 120 MHz, of which 5.0 uW is its clock pin, and a
leaf buffer of the tree about 3.8 uW. The flops that the RTL clocks every
cycle are:

===============  ======  ========  ===========================  ==================
Unit              Flops  Power mW  Cycles in which Q moves      Clock part idle mW
===============  ======  ========  ===========================  ==================
u_regs              580     3.003  under 0.1%                                2.943
u_normalizer        365     1.901  2.9% (mean)                               1.799
u_sequencer          94     0.511  4.9%                                      0.454
u_pilot              64     0.488  18.6%                                     0.264
u_bist               58     0.301  never                                     0.294
u_bank0 to 7     8 x 42      1.82  5.9% (BIST registers never)                1.61
===============  ======  ========  ===========================  ==================

Note that the power tool counts a flop's clock pin twice: the Liberty gives
the pin one power group for each state and another with no condition, and
sign-off adds both. The goal is judged on that figure, so a clock pin that
stops saves twice what the Liberty's energy alone would suggest.

Where the area goes
-------------------

=============================  ======  ========
Origin (``make added-cells``)   Cells  Area um2
=============================  ======  ========
Synthesized flops               4,577   291,033
Synthesized logic              15,733   152,899
Spare clusters                  3,078    41,782
Clock trees                     1,613    27,680
Hold buffers                    1,305    14,154
Design repair buffers           1,105    10,025
Tie cells                         991     7,192
scan_en tree                      695     6,907
Setup repair                      875     5,955
Port buffers                      395     3,143
Core reset trees                  145     2,299
Total                          30,513   563,075
=============================  ======  ========

The 545,000 um2 goal needs 18,075 um2 out. Of the 991 tie cells, 454 drive
eight RESET_B pins each (the fanout limit) and 521 drive one SRAM pin each
(A_BM and A_DLY, 11.24 um apart along the SRAM edge).

Measures
--------

The estimates come from the breakdown and from trials of the clock stage
on revision B's placement (trials x0 to x6 in the record of round c02),
each estimated with ``flow/power_estimate.tcl``, which applies the activity
of run c00 to a stage's database at the typical corner, and from the
synthesis of the patched RTL. They are ranked by power.

=====  =================================  ============  ===========  ===================================
Rank   Measure                            Power mW      Area um2     Basis
=====  =================================  ============  ===========  ===================================
1      f. RTL clock gates on idle         -4.1          -8,332       breakdown: 787 register bits whose
       registers (59 gates)                                          Q moves in under 10% of the cycles;
                                                                     synthesis of the patched RTL
2      a. Spare flops behind a clock      -1.9          +450 and     breakdown: spare flops 1.185, their
       gate for each part of the spare                  the gated    own branch 0.623, their pins on
       area                                             branches     shared nets 0.116
3      d. Clock tree of fuller leaves,    -1.9          -9,200       trials x0 to x2: 1,616 tree cells
       buf_2 for light ones                                          to 1,136
4      c. Power recovery on the routed    -0.1 to -0.2  -2,000 to    logic and repair buffers draw 2.0 mW
       wires                                            -5,000       in all
5      e. SRAM clock lead 0.8 ns          -0.03         -900         trial x4: 627 to 546 hold buffers
                                                                     at the tree stage
6      b. Tie cells shared along the      0             -3,251       448 of the 521 single-pin ties
       SRAM edges                                                    (eight pins 11.24 um apart a tie)
7      b. 10% slew and capacitance        0             +300 to      placement on one floorplan: 1,056
       margin until route repair                        +1,300       to 1,232 repair buffers
=====  =================================  ============  ===========  ===================================

a. Spare clock subtree
~~~~~~~~~~~~~~~~~~~~~~

Each spare area (each channel, each end of the north band, and the middle
column in four parts, at most 800 um across) gets one sg13g2_slgcp_1 gate,
placed and fixed in the spare cluster nearest the part's middle, with CLK
on clk_core and SCE on scan_en. Its GATE comes from an enable register
beside it, a scan flop on the ungated clock and the core reset whose D is a
tie-low cell of its own, and a free tie-high cell stands beside that
register. The ties are dont_touch from the start, and the gate and the
register once the tree is built. The part's spare flops hang on the gate's
output from the start, so the tree builder gives each gate a branch of its
own, which feeds spare flops alone and is balanced through the gate with
the rest of the tree. After reset the enable is low and the branch stands
still, and in scan shift the gate passes the clock, so the chains shift as
before. A metal-only change clocks a part's flops by moving the enable
register's D from the tie-low cell to the tie-high cell.

The work order asked for the enable to be tied low by a tie cell, which
round c03 did. The timer then takes the gate's output for a constant in
both modes, scan shift included, where SCE is high and the gate passes the
clock, so the spare flops and the 50 scan inputs that they drive were left
unconstrained. With the register the timer sees no constant at GATE, and
the spare flops are timed in both modes as revision B's are. The ten
registers cost 635 um2 and about 0.05 mW.

Its checks are ``make check-spare-clock`` on the final DEF (every spare
flop traced through buffers to a spare gate with CLK from clk_core, SCE
from scan_en and GATE from its enable register alone, whose D is one
tie-low cell alone, with a free tie-high cell within 20 um of the register,
and a branch that clocks spare flops alone), its bad input
``make check-spare-clock-bad`` (one tie-high cell taken out), ``make
spare-clock-timing`` (the spare flops timed with every gate's enable held
high, at the slow and fast corner), and the scan shift simulation through
every chain. The project's insertion delay check opens the spare gates the
same way, so that the spare flops' insertion is measured as a change would
clock them.

One gate for each cluster would stop the same pins for 114 gates' area
(3,516 um2) and still keep the tree at every cluster, and one gate for
each flop would cost 7,033 um2.

d. Clock tree
~~~~~~~~~~~~~

Revision B's leaves hold 3.7 sinks on average under the 50 um cluster span,
against the fanout limit of 8, and every leaf buffer is a buf_4. A span of
100 um and buf_2 among the tree's cells gave 1,136 tree cells in place of
1,616, 5.87 mW in place of 7.76 mW at the tree stage, and setup 0.2 ns
better (trial x2). A span of 150 um was worse (6.11 mW), and so was buf_1
in the list (6.10 mW). The clock gates stay where placement puts them,
beside their sinks, since the timing-driven placer already pulls them
there.

e. Hold padding
~~~~~~~~~~~~~~~

The SRAM clock lead is raised from 0.5 to 0.8 ns at the slow corner, where
the SRAM inputs' hold is worst. The read capture gains the same time, and
the SRAM input paths, which have about 5 ns of setup slack, lose it.

c. Power recovery
~~~~~~~~~~~~~~~~~

Route repair gives the setup slack beyond 0.3 ns to power and area
(``repair_timing -recover_power``), then repairs setup and hold again at the
slow and fast corners, each on its own extraction, routes the changed nets
again, extracts the result and reports it at both corners. The hold
buffers and every buffer on the nets of rst_core_n and hresetn are kept out
of the recovery: the first so that it cannot take the SRAM inputs' pads,
the second because the flow times the functional mode alone, and those
ports reach the registers through their bypass only in scan shift (round
c02).

b. Repair settings
~~~~~~~~~~~~~~~~~~

Placement, the tree stage and global routing keep 10% of each slew and
capacitance limit in hand, and route repair works to the full limits. The
fanout limit of 8 is the Liberty's and is kept as it is. Tie cells are
already shared up to the fanout limit on the RESET_B nets. Repair gives each
tied SRAM pin (A_BM and A_DLY, 11.24 um apart along the SRAM edge) a tie
cell of its own. After placement's repair, neighbouring pins of one SRAM
share a tie cell, eight at most within 90 um, and the shared nets are
dont_touch so that later repairs leave them whole.

Every reset net of more than 16 RESET_B pins gets a planned tree, as the
core reset net of over 100 pins does in revision B. Round c02 showed a
24-pin reset net across the banks strung into 35 repair buffers.

f. RTL clock gating
~~~~~~~~~~~~~~~~~~~

The patch ``eco/gating_rtl.patch`` adds gates through the RTL's own wrapper
``vce_clock_gate`` (SCE on scan_en) in front of registers that the
breakdown shows idle, on a copy of the frozen RTL that ``make
gating-sources`` makes in ``build/vce_c/src``. Each gate's enable is
exactly the condition under which its registers can change, so the
function is the same cycle by cycle. Each gate is also held open while the
core reset is asserted, so that registers with an asynchronous reset take
their reset value in simulation, where a reset that is low from time zero
gives no edge.

================================================  ====  =====  ==============  ============
Group                                             Bits  Gates  Enable duty      Estimate mW
================================================  ====  =====  ==============  ============
u_regs line table SEED                             176     16  write only              0.94
u_regs line table ROW                               80     16  write only              0.40
u_regs line table RECIP                            256     16  write only              1.39
u_regs REPORTS and WINDOW                           25      2  write only              0.13
u_regs bridge response                              33      1  0.0006                  0.18
u_bist west-edge registers                          53      1  0 (BIST idle)           0.29
u_normalizer egress beat, index, read pointer       80      1  0.097                   0.39
u_sequencer addresses, requests and valids          57      4  0.02 to 0.22            0.27
u_pilot distance and tone                           17      1  0.0015                  0.09
u_ingress report count                              10      1  0.012                   0.04
Total                                              787     59                           4.1
================================================  ====  =====  ==============  ============

The enable duty is inferred from the registers' activity in run c00. The
patched RTL synthesizes to 20,004 cells and 375,601 um2 (frozen RTL: 21,139
and 384,051 um2), since the line table's hold multiplexers go. ``make
gating-equiv`` proves that netlist equal to the frozen RTL with each
library clock gate taken for the enable of its registers, scan_en held at
0, and an edge at which the core reset ends counted as still in reset,
which holds because the core reset is released by its synchronizer and its
recovery and removal are timed. ``make REVISION=C equiv-synth`` proves the
same netlist equal to the patched RTL. ``make gating-equiv-bad`` ties one
new gate open in a copy of the netlist and passes only when the proof
finds the difference. Sign-off runs the locked testbench on the patched
RTL and on revision C's netlists with coverage and mutants.

Measures not taken
~~~~~~~~~~~~~~~~~~

* Gates on the normalizer's recip_pair, product and scaled registers (272
  bits, 1.42 mW in revision B). They have no reset and are loaded in every
  cycle, so the only exact enable from power-up is a comparator of each
  register with its input.
* Gates on the banks' BIST staging registers (8 x 27 bits, 1.16 mW). Their
  only exact enable is a 27-bit comparator in each bank, about 4,000 um2 in
  all, against the area goal.
* Planned buffering of the long ingress and read-out nets. Design repair's
  slew, capacitance and fanout buffers draw 0.17 mW and 10,025 um2 in all,
  and placement's repair already buffers those nets once.
* Fewer spare clusters. The lattice keeps every point within 130 um of a
  cluster's centre, and a cluster's cells stand up to 20 um from it, so a
  cell at the lattice's farthest point is 150 um from a spare, which is the
  spare rule's reach. Revision B's farthest spare was 134 um away only
  because no cell stood at such a point, and a longer lattice breaks the
  rule wherever one does.
* A cheaper flop. Every flop of the kit has a reset pin, and no scan flop
  without one exists.

Results
-------

.. image:: layout_c.png
   :width: 600

The routed layout of run g16 (``make doc/layout_c.png``, drawn with
``flow/picture.tcl`` without the supply grid).

Three rounds were run (records of rounds c02, c03 and c04). Round c02 took
the layout measures on the frozen RTL, met the power goal (68.990 mW) and
missed the area goal by 6,846 um2 and the reset's scan-shift budget by
1.277 ns. Round c03 added the RTL gates, the shared ties, the reset trees
and the recovery's exceptions, and met both goals, but its tied spare
enables left 50 scan inputs unconstrained and its port models missed by
17.9 ps. Round c04 drives the spare enables from registers and brings the
clock roots to their pins, and passes every check.

Each measure's gain, estimated in the plan and measured between rounds
(sign-off's power check and cell area):

======================================  ===============  =====================
Measure                                 Estimated        Measured
======================================  ===============  =====================
a, d and e together (c02 against        -3.8 mW          -3.70 mW,
revision B, with c and b)                                -11,229 um2
a. Spare flops and their branch         -1.9 mW          -1.78 mW (spare flops
                                                         1.185 to 0.002,
                                                         branch 0.623 to 0.022)
d. Clock tree                           -1.9 mW          -1.82 mW (network
                                                         7.426 to 5.005, less
                                                         the spare branch)
f. RTL clock gates (c03 against c02)    -4.1 mW,         -4.67 mW,
with the shared ties and reset trees    -8,332 um2       -10,095 um2
b. Shared SRAM ties                     -3,251 um2       -3,266 um2 (1,012 to
                                                         562 tie cells)
c. Power recovery (route repair of      -0.1 to -0.2 mW  800 cells resized,
c04)                                                     715 of them down
e. SRAM lead 0.8 ns                     -900 um2         hold buffers 1,305
                                                         to 719 with d
======================================  ===============  =====================

Against revision B, by group (sign-off's power run of each, ``make
power-breakdown``):

==============================  =================  =================
Group                           Revision B (c00)   vce_c (g16)
==============================  =================  =================
SRAM macros                     51.019 mW          51.016 mW
Clock network                   7.426 mW           4.428 mW
Flops on ungated clocks         8.236 mW           4.154 mW
Flops on gated clocks           2.848 mW           2.991 mW
Spare flops                     1.185 mW           0.002 mW
Data logic                      1.451 mW           1.491 mW
Repair, hold and port buffers   0.529 mW           0.380 mW
Total                           72.694 mW          64.464 mW
==============================  =================  =================

==============================  ======================  ======================
Cell area by origin             Revision B (c00)        vce_c (g16)
==============================  ======================  ======================
Synthesized flops and logic     443,932 um2             435,440 um2
Spare clusters and gates        41,782 um2              42,871 um2
Clock trees                     27,680 um2 (1,613)      21,669 um2 (1,291)
Hold buffers                    14,154 um2 (1,305)      7,347 um2 (835)
Design repair buffers           10,025 um2 (1,105)      9,346 um2 (1,076)
Tie cells                       7,192 um2 (991)         3,934 um2 (542)
scan_en tree                    6,907 um2               7,036 um2
Setup repair                    5,955 um2 (875)         5,097 um2 (744)
Port buffers                    3,143 um2               3,217 um2
Core reset trees                2,299 um2               2,471 um2
Total                           563,075 um2             538,432 um2
==============================  ======================  ======================

======================================  ===========================  ====
Target                                  vce_c (g16)                  Met
======================================  ===========================  ====
Workload power, at most 70.0 mW         64.464 mW                    yes
Cell area, at most 545,000 um2          538,432 um2                  yes
Setup, func, slow                       +0.599 ns                    yes
Setup, shift, slow                      +4.920 ns                    yes
Hold, fast and slow                     +0.063, +0.244 ns            yes
Clock insertion, at most 2.7 ns         2.485 ns slow, 1.063 fast    yes
Static IR drop, 3% a rail               0.046% (VSS)                 yes
Spare rule, 150 um                      farthest spare within        yes
                                        ``make check-spares``
Outline and pins                        revision B's                 yes
======================================  ===========================  ====

The figures are from the record run g16, which built the layout with ``make
REVISION=C gds`` from a clean checkout of commit f18cfac, ran ``signoff run
signoff/vce_c.toml`` on it (SIGNOFF PASS, 29 checks) and then the project's
checks. Revision B's figures here are those of the same run. The setup slack
is 0.73 ns below revision B's because power recovery gives the slack beyond
0.3 ns away. The register skew at the slow corner rose from 0.275 to 0.412 ns
with the 69 new gated branches. Global routing left six tracks over the
adjusted capacity on six Metal2 gcell edges (revision B: none), which the
router cleared. The workload energy is 22,654 nJ (revision B: 25,524 nJ).

Mutants
~~~~~~~

Sign-off's mutant draw on the patched RTL (record run g16) killed 29 of 30
and 20 of 20 control mutants, and two more were proved equal to the design.
The one survivor (22) is the base's, a constant bit in the pilot's quadrant
index, which only a four-state simulator tells apart. Mutant 8 inverts the
clock of line 9's SEED gate, so that its registers take the write on the
falling edge. The write data is held over the whole cycle in which the gate
opens, so the one difference is in the response to the write, which carries
the register's value at the edge that takes the write: the old value in the
design and already the new one in the mutant. The ahb run checks the value
that every write returns and kills the mutant. The VCE specification gives
the outcome of the survivors in its section Surviving mutants.

Hazards
-------

* The SRAM inputs' hold grows 2.8 times from the fast to the slow corner
  (0.332 to 0.915 ns) against 2.0 to 2.2 times for the cells, so every step
  that removes or resizes cells is followed by hold repair at both corners,
  and each round reports hold at both.
* Power recovery can take out hold buffers. Route repair repairs hold after
  it, on each corner's extraction.
* A longer SRAM lead shortens the paths into the SRAM inputs. Their setup is
  reported in each round.
* Timing sees no clock behind a gate whose enable is tied low, even where
  its test enable is high, so the enable comes from a register (round c03).
  ``make spare-clock-timing`` times the spare flops with the enables high at
  both corners.
* Power recovery and every repair of the flow time the functional mode
  alone. A path that only scan shift times, such as the reset bypass, must
  be kept out of recovery or built by plan.
* An idle SRAM select that changes the idle values of A_WEN or A_REN moves
  sign-off's SRAM figure. The RTL patch leaves the bank's SRAM controls alone.
