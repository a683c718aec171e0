VCE revision B and its metal-only change
========================================

Revision B (configuration ``vce_b``) is the 120 MHz base laid out again with
spare cells built in. It keeps the base's RTL, the base's outline (2,491.20 x
1,251.18 um), every pin in its base place, the budgets, the modes and the
layers. A functional change, the selectable quarter-turn mapping QMAP, is then
made on it by a metal-only ECO (configuration ``vce_b_eco``), as it would be
after the base masks are made. Revision B's settings are read only for
revision B and the change, so the layouts of ``vce``, ``vce_eco`` and
``vce_150`` do not depend on them.

You build revision B with ``make REVISION=B`` and any stage target, in
``build/vce_b``, and the change with ``make change``, in ``build/vce_b_eco``.
Revision B runs the base's flow scripts with the settings in
``flow/revision_b.tcl``, which the flow reads after its own.

==============================  ==========================  =========================================
Setting                         120 MHz base                Revision B
==============================  ==========================  =========================================
Outline                         from 54% utilization        the base's core, 2,472.00 x 1,236.06 um
Spare cells                     none                        114 clusters of 27 cells, placed after the
                                                            first global placement
Core reset distribution         buffered by repair          built trees, fanout 8, spare flops included
Route repair                    nominal SPEF                each corner's SPEF
==============================  ==========================  =========================================

The outline is fixed because the spares add area after synthesis, and the
floorplan script would otherwise grow the core from the netlist alone. The
core reset trees are the 150 MHz grade's. In run g17 the base's worst core
reset recovery path runs through a chain of 44 slew-repair buffers, and a
planned tree has a known leaf for every spare flop. Route repair on each
corner's SPEF is also the grade's. The base's own route repair counts port
budgets from clock arrivals read before the wires and times the slow corner on
nominal capacitance, and the grade's setting times each corner's extraction,
which still gives the vias less resistance than sign-off's
(``doc/integration.rst``). The grade's SRAM lead, read capture buffers and
input pin buffers serve only its shorter period and are not taken.

Spare cells
-----------

Kinds
~~~~~

A late change to a block like this is most often a register bit, a decode or
select term, an XOR on a data bit, a gated enable, or a buffer on a long net.
The mix of one cluster follows from those, and from the quarter-turn change,
which needs a register, one select and one XOR on each of sixteen lines, and
buffers for the register's fanout.

=====================  =====  ==============  ===================================================
Cell                   Count  Area (um2)      Serves
=====================  =====  ==============  ===================================================
sg13g2_sdfrbpq_1       2      127.01          a register bit with reset, on a scan chain
sg13g2_mux2_1          2      36.29           an enable (hold loop in front of a flop), a select
sg13g2_nand2_1         3      21.77           decode and select terms
sg13g2_and2_1          2      18.14           decode or gating terms
sg13g2_nor2_1          2      14.52           decode terms
sg13g2_a21oi_1         1      9.07            an and-or term
sg13g2_o21ai_1         1      9.07            an or-and term
sg13g2_xor2_1          1      14.52           an XOR on a data bit
sg13g2_xnor2_1         2      29.03           an XOR with inversion
sg13g2_inv_1           2      10.89           polarity
sg13g2_buf_4           2      29.03           a fanout of eight, or a long net
sg13g2_antennanp       2      10.89           a diode for a new wire
sg13g2_tielo           5      36.29           ties for the 40 inputs above
Cluster                27     366.51
=====================  =====  ==============  ===================================================

Every input of a spare gate and of a diode is tied to one of the cluster's
tie cells, eight loads at most to a tie, and every output is left open. The
gates, diodes and ties are dont_touch, so that repair never resizes or
removes them. The spare flops hang from the start on the clk_core tree, on the
largest core reset net and on scan_en, with D tied low. The chain stitcher
takes them into the clk_core chains by place like any other flop. The tree
builder refuses a dont_touch flop, so the flops get dont_touch only after the
clock tree is built.

With the flops on the trees from the start, a change never adds a load to a
clock, reset or scan_en net. Every leaf of those trees stays within the
fanout limit of 8, and the spare flop that a change uses is already clocked,
reset and scanned.

Reach
~~~~~

A new wire of a change may climb no higher than Metal4, and the change can
add no diode, so the antenna rule sets how far a spare may stand from the
cells that it joins. The cumulative area ratio of Metal1 to Metal4 is 200, and
the smallest gate input among the spare kinds is the and2's, 0.1924 um2. A
0.2 um wire on the gate side of a net may then be 0.1924 x 200 / 0.2 =
192 um long before the driver's diffusion joins it. With a detour of a
quarter over the Manhattan distance, the reach is 150 um. A diode of the
cluster (2.02 um2 of diffusion) raises the ratio above 30,000, so a longer
wire needs one.

Wire delay allows more. A Metal2 to Metal4 wire has about 0.5 ohm/um and
0.15 fF/um, so 150 um adds 23 fF and 2 ps of wire delay, against the 8.333 ns
period less 0.25 ns of uncertainty. The x1 spare gates drive that load in
about 0.3 ns at the slow corner, and a wire of 600 um would still keep their
output slew under 1 ns.

Places
~~~~~~

A cluster is four rows of cells at most 24 um wide, so every cell of it
stands within 20 um of its centre. The lattice of centres keeps every point of
the standard-cell area within 130 um of a centre, which gives every placed
cell a spare of each kind within the 150 um reach.

The flow finds the standard-cell area by query: the core less the SRAMs and
their placement blockages, cut at every blocked box's edge and merged into
rectangles, up each column first. That gives seven rectangles, the middle
column, the two ends of the north band and the four channels. Each gets the
lattice of nx by ny centres with the fewest clusters for which half the column
pitch plus half the row pitch stays within 130 um. A cluster whose rows are
cut moves towards its rectangle's centre. The cells are FIXED before the
second, timing-driven global placement, so the placer works around them.

=====================  ===================  ========  ========
Area                   Size (um)            nx, ny    Clusters
=====================  ===================  ========  ========
Middle column          882.9 x 1,236.1      6, 11     66
North band, each end   794.6 x 209.9        6, 2      12
Channel, each of 4     794.6 x 109.6        6, 1      6
Total                                                 114
=====================  ===================  ========  ========

The 114 clusters hold 3,078 cells, of them 228 flops, and 41,782 um2, which
is 8.1% of the base's 517,839 um2 of cells in run g17.

Own checks
~~~~~~~~~~

``make REVISION=B check-spares`` reads the final DEF. It fails unless every
cluster is whole, every placed cell has a spare of each kind within 150 um
(Manhattan, centre to centre), every unused spare's inputs are on its
cluster's ties, and no tie has more than 8 loads. ``make REVISION=B
check-spares-bad`` removes every second cluster from a copy of the DEF and
expects the check to fail.

The base's own checks run on revision B with ``REVISION=B``. The floorplan
check counts the spares as standard cells in the utilization. The scan shift
simulation follows the chains as the stitcher built them, spare flops
included, and the clock insertion check leaves out outputs without a load,
which every unused spare gate has.

``make REVISION=B check-clock-latency`` gave these figures in the release run
g18, on layouts equal byte for byte to those of run g17, extracted with the
technology LEF's via resistance, and ``make check-change-clock-latency`` gave
the same figures on the change, whose hclk pins are at most 1 ps later:

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     register      over its      insertion
           (ns)          skew (ns)     bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       1.067-1.877   0.245         0.581-0.758   1.281-1.341
typical    0.708-1.232   0.177         0.367-0.472   0.833-0.871
fast       0.504-0.877   0.148         0.240-0.307   0.568-0.600
=========  ============  ============  ============  ============

The change: QMAP
----------------

WINDOW (0x018) gains QMAP at bit 15. With QMAP = 0 the quarter turn is
q = 2*b1 + b0, as released, and with QMAP = 1 it is q = 2*b1 + (b1 XOR b0).
QMAP resets to 0 and is written only in IDLE. The interface document gives
the field.

The RTL change is ``eco/qmap_rtl.patch``, and the testbench change
``eco/qmap_bench.patch``, which ``make qmap-sources`` applies to a copy in
``build/vce_b_eco/src``. The frozen RTL, the testbench and its data stay as
they are. ``make qmap-changed`` compares the patched RTL's netlist with the
base's by proof and finds the registers below.

==================================  ==============================================
Register                            New next state
==================================  ==============================================
u_regs.qmap (new)                   WINDOW write ? bridge_wdata[15] : qmap
u_pilot.quadrants[31][2d], 16       lfsr[d][0] ^ (qmap & lfsr[d][1])
u_regs.bridge_rdata[15]             qmap when WINDOW is read
==================================  ==============================================

qmap has 19 loads in the target netlist (16 quarter-turn gates, its enable
term, the read path and the scan chain), so the patch buffers them.

Mapping the change onto spares
------------------------------

No tool computes a functional patch, so ``make change`` builds it in steps.

1. ``make qmap-synth`` synthesizes the patched RTL with the base's script and
   constraints (the target netlist).
2. ``scripts/eco_patch.py`` walks the fan-in cone of each register that
   ``make qmap-changed`` names, in the target, back to nets that revision B
   already has. A net matches by structure (cell functions, buffers and
   inverter pairs left out), or by a proof over every combination of a
   support of up to 22 register outputs and inputs. A net that depends on the
   new register never matches. The gates above the cut are the patch, written
   as a small module. A net that neither method matches is copied as logic,
   which costs spares but no correctness, since the proofs decide.
3. ``tools/synth_patch.sh`` synthesizes the patch with only the spare kinds
   allowed, which also buffers fanouts over eight.
4. ``flow/change_edit.tcl`` places the patch's gates by the mean of their
   neighbours, with the changed registers and the cut nets' drivers fixed,
   and gives each gate the nearest free spare of its kind. A cut takes the
   copy of its signal that has room for its new loads, and prefers one
   without wires above Metal4. It clears dont_touch on the spares that it
   takes, moves their inputs off the ties and moves the changed registers'
   D pins to the patch. Logic that the change leaves without a load stays in
   place, unconnected.
5. The change is checked by proof: sign-off's equiv against the target
   netlist, its rtl check against the patched RTL, and ``make change-equiv``
   against the patched RTL.

Holding the masks
-----------------

The change may alter only Metal1 to Metal4 and Via1 to Via3. Every net that it
does not edit keeps its wires, clock nets included. The router moves the
wires of routed nets near its work, FIXED or not, so ``flow/change_route.tcl``
holds them outside it:

1. In a session of its own, every net that the change does not edit becomes a
   special net, its wires special wires, which the router only routes around.
2. The edited nets lose their wires. An edited net keeps its Via4 vias and
   Metal5 wires, and each kept Via4 gets a pin on its Metal4 pad, which the
   router must reach.
3. The edited nets are routed globally and in detail on Metal2 to Metal4.
4. ``scripts/splice_def.py`` puts the routed edited nets, with their kept
   Via4 and Metal5 statements, into the edited DEF, which holds every other
   net's wires as revision B wrote them. ``flow/change_finish.tcl`` writes
   the final database, netlist and parasitics, and the GDS is merged from the
   final DEF.

The router joins every kept Via4 from below. Where a Metal5 wire joins two
kept vias, the net therefore has a loop through Metal2 to Metal4 as well. Ten
of the change's edited nets keep their Via4 vias and Metal5 wires (round m02).

The edited nets are the nets whose pins change: the ties that lose a load,
the cut nets that gain one, the nets that lose a register's D pin, and the
new nets. Sign-off's frozen check starts from revision B's final DEF with
base_layers, placement, pins, pin_order, outline and clock_tree kept, and
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 frozen.

Hazards
-------

==============================================  =============================================================
Hazard                                          Handling
==============================================  =============================================================
Antenna on a new wire                           The 150 um reach, a spare diode on a longer new wire,
                                                sign-off's antenna check on the changed layout
Hold and setup on the new paths                 Timed at every corner on the extracted wires by sign-off.
                                                A miss would take a spare buffer.
Fanout of qmap                                  Buffered by the patch's synthesis with spare buf_4
Fanout of cut nets                              A cut takes a copy with room for its new loads, and every
                                                edited net is held to 8 loads
Fanout of the trees                             No new load on a clock, reset or scan_en net
Scan                                            The qmap flop keeps its chain place, so the chains stay
                                                as built and the scan shift simulation follows them
Edited nets above Metal4                        Their Via4 and Metal5 wires stay, joined by landing pins
==============================================  =============================================================

Results
-------

Revision B and its metal-only change are held to the base's limits. The
figures come from run g17 (commit 2a9d641), which signed revision B off and
ran sign-off's bench, slack, power, placement, routing, LVS and goals checks
on the change. The release run g18 signed both off on the same layouts,
repeated their timing, power and area figures exactly, and gives the change's
other figures (equivalence, frozen masks, IR drop, DRC, coverage and
mutants). Its DRC runs the kit's deck without the extra rules, so the change's
layout has not been checked against those.

.. image:: layout_b.png
   :width: 600

Revision B after placement in run g17 (commit 2a9d641), drawn by ``make
pictures``. The 114 spare clusters show as small squares where the logic
leaves room, and they lie in the dense regions too.

======================  ======================  =====================  =====================  ===
Target                  Limit                   Revision B             Change (QMAP)          Met
======================  ======================  =====================  =====================  ===
clk_core, slow corner   8.333 ns, 250 ps        +1.240 ns              +1.240 ns              yes
Hold, fast and slow     50 ps uncertainty       +0.041, +0.188 ns      +0.041, +0.188 ns      yes
corners
Scan shift mode         25 MHz on both clocks   +3.809 ns              +3.807 ns              yes
Outline, pins           the base's              same                   same                   yes
Spare cells             within 150 um of every  114 clusters, 3,078    42 used                yes
                        cell, each kind         cells, 41,782 um2
Utilization             none (54% at the        57.67%                 57.67%                 n/a
                        base's start)
Cells added, removed,   none (metal-only)       none                   0, 0, 0, 0             yes
resized or moved
Masks changed           Metal1 to Metal4,       none                   Metal1 to Metal4,      yes
                        Via1 to Via3 only                              Via1 to Via3, with
                                                                       113 nets edited
Equivalence             frozen RTL, and the     proved                 proved                 yes
                        patched RTL for the
                        change
Released runs but ahb   pass on the change's    pass                   pass (11 runs)         yes
                        netlist
Clock insertion delay   at most 2.7 ns          1.877 ns (slow)        1.877 ns (slow)        yes
Static IR drop          3% per rail             0.073% (VSS)           0.073% (VSS)           yes
DRC and LVS             kit decks, no waiver    0 markers, clean       0 markers, clean       yes
Power on the workload   none                    72.6 mW                72.6 mW                n/a
Coverage                90% lines and branches  100%, 100%             100%, 100%             yes
Mutants                 26 of 30, 14 of 20      29 of 30, 20 of 20     29 of 30, 20 of 20     yes
                        control
======================  ======================  =====================  =====================  ===

The change adds QMAP at bit 15 of WINDOW on 42 of the spares, with 113 nets
edited on Metal1 to Metal4 and Via1 to Via3, no cell added, removed, moved or
resized, and Via4 and everything above unchanged. Sign-off's LVS of the change
matched in run g17, with no open and no short. ``make change-paths`` reports
the change's own paths, with the worst setup +3.354 ns into qmap and the worst
hold +0.183 ns out of the quadrant registers (record of round m02). The
released runs but ahb on the change's netlist (``make bench-released-change``)
run in ``make signoff``, not in CI.

The SRAM clock chooser used to collect the outputs of clock gates as
candidate tree nets. In round k02 it hung bank 1's SRAM on its capture gate,
which the equivalence and testbench checks caught. It now follows buffers
only, and no released layout had taken a gated net (record of round k02).

Runs
----

Revision B is recorded in runs k01 to k04 and the change in rounds m01 and
m02, each with a row in ``runs/runs.csv``.
