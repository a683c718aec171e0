VCE small-outline derivative
============================

The derivative ``vce_s`` is revision B of vce (frozen RTL, spare cells,
planned core reset trees) laid out in a slot of the chip's floorplan that is
at most 2,300 x 1,150 um, 15% less area than the base's die. It keeps the RTL,
clocks, modes, port names, budgets, layers, corners and IR-drop limit of the
base, and the sign-off limits are those of vce with the die held to the slot
in place of the base's area.

You build it with ``make REVISION=S`` and any stage target, in
``build/vce_s``. It runs the base's flow scripts with revision B's settings
(``flow/revision_b.tcl``) and then its own (``flow/derivative_s.tcl``).

The plan below was written before the first layout round from the counts of
revision B's netlist (run k04), and corrected after its review (cases D1 to
D14 in :doc:`design_review`). The results of the layout rounds follow it.

Outline
-------

The slot fixes the outline. With the base's core margins the largest core is
2,280.48 x 1,134.00 um: 4,751 sites of 0.48 um and 300 rows of 3.78 um.

=================================  ==============================  ==============================
Quantity                           vce_s                           Base
=================================  ==============================  ==============================
Core                               2,280.48 x 1,134.00 um          2,472.00 x 1,236.06 um
Core margin (x, y)                 9.60 um, 7.56 um                9.60 um, 7.56 um
Die                                2,299.68 x 1,149.12 um          2,491.20 x 1,251.18 um
Die area                           2.643 mm2                       3.117 mm2
Aspect ratio of the die            2.001                           1.991
=================================  ==============================  ==============================

Utilization
~~~~~~~~~~~

The floorplan check counts standard cells (every flop at its scan twin's
size, spares included) and SRAMs over the core area, as it does for the base.

=================================  ==============
Quantity                           vce_s
=================================  ==============
Cells with scan flops              450,677 um2
Spare cells (84 clusters)          30,787 um2
SRAMs (8 x 784.48 x 191.34)        1,200,819 um2
Core area                          2,586,064 um2
SRAMs alone                        46.43%
Utilization before any repair      65.05%
=================================  ==============

The derivative therefore starts at about 65% at placement, where the base
started at 54%. The base's core was sized from its netlist for 54%, and the
slot leaves no such choice, since the SRAMs alone fill 46% of the largest core
that fits it. The standard cells take 35% of the area that the SRAMs leave,
against 27% in revision B and 24% in the base.

The floorplan check's window for vce_s is 64.55% to 68.00% around 65.05%. The
base allows 0.5 points below its figure and 2.5 above it for the first
repairs. Those 2.5 points are 76,389 um2 of cells, which is 2.95 points of
the smaller core.

SRAM stack
----------

The eight SRAMs keep the base's arrangement: two columns of two facing pairs
against the west and east edges, each pair's bank logic in the channel
between its SRAMs, even banks in R0 above odd banks in MX. The columns lose
nothing in width, so the middle column takes the whole loss of width.

============================  ====================  ========================
Item                          Height (um)           y range (um)
============================  ====================  ========================
Bank 3 or 7, MX               191.34                7.56 to 198.90
Channel of pair 1 or 3        124.74                198.90 to 323.64
Bank 2 or 6, R0               191.34                323.64 to 514.98
Gap between pairs             7.56                  514.98 to 522.54
Bank 1 or 5, MX               191.34                522.54 to 713.88
Channel of pair 0 or 2        124.74                713.88 to 838.62
Bank 0 or 4, R0               191.34                838.62 to 1,029.96
North band                    111.60                1,029.96 to 1,141.56
============================  ====================  ========================

Three rules of the base's plan cannot all hold in the slot: channels of
124.74 um, a north band of at least 120 um and the BIST port's 97 pins at
1.68 um beside the band. The counts decide which gives way.

Channels and mouths
~~~~~~~~~~~~~~~~~~~

The channels keep the base's height. Their need is unchanged, because the
pairs hold the same logic and the same wires leave them:

- Cells. The largest pair holds 31,908 um2 of logic. At 60% density over the
  794.56 um channel that needs 66.9 um.
- Wires. The largest pair has 182 nets through its mouth. At 35% of the
  Metal3 and Metal5 tracks that needs 182 x 0.42 / (2 x 0.35) = 109.2 um.

With the 7.56 um halos this rounds to 33 rows, 124.74 um. The mouth is
109.62 um between the halos, 261 Metal3 and 261 Metal5 tracks.

=======  ===========  ==============  ==========
Pair     Mouth nets   Tracks (M3+M5)  Share
=======  ===========  ==============  ==========
0        182          522             35%
1        182          522             35%
2        180          522             34%
3        179          522             34%
=======  ===========  ==============  ==========

Run c01 of the base, whose channels were sized for their cells alone,
overflowed 4.3% of the die, so the wires decide the channels' height. A
higher share would shorten the channels by 11 um for each five points, which
the band does not need (below). The base's worst cell at placement (130% in
run p02) was at the closed east end of channel 2, not at a mouth, so every
round reads the congestion along each channel's whole length.

The grid's Metal5 straps lie over the SRAMs only. In a channel, Metal5 holds
only the rails' stacked vias to each TopMetal1 strap, one per row every
75.6 um.

North band
~~~~~~~~~~

The band takes what the stack leaves, 111.60 um, below the 120 um that the
floorplan script asks of the base. That minimum was a margin, not a count.
The band has to carry the north pins' wires that cannot drop straight into
the middle column:

- The north pins keep the base's slots, from 806.64 um, every 2.88 um. The
  middle column ends at 1,495.52 um, so the 82 AHB-Lite pins from
  ``ahb_trans[0]`` (slot 240, 1,497.84 um) to ``ahb_irq`` (slot 321,
  1,731.12 um) stand over the east column's end of the band.
- Their nets turn west along the band to the sequencer region. At the
  mouths' 35% share of the Metal3 and Metal5 tracks they need
  82 x 0.42 / (2 x 0.35) = 49.2 um, plus the band's 3.78 um halo over bank 4,
  which is 53.0 um, or 15 rows (56.70 um).
- The 97 BIST pins are on the west edge beside the band's west end, and
  bank 0 blocks Metal1 to Metal4 below it, so their nets run about 795 um
  east along the band to the middle column. They need
  97 x 0.42 / (2 x 0.35) = 58.2 um, plus the halo, 62.0 um, or 17 rows
  (64.26 um).

The floorplan script's minimum for vce_s is therefore 64.26 um, from the BIST
nets, which leaves the band 47.3 um for cells over that need.

The other 224 north pins stand over the middle column. With the regions at
30%, 45% and 25% of its narrower width, the error ingress pins from slot 180
(1,325.04 um) to slot 218 stand over the sequencer's region, so 39 ingress
nets turn west along its top rows, where the 82 AHB-Lite nets arrive from the
east. These 121 nets need 72.6 um of rows at 35%, within the band's height.

Middle column
~~~~~~~~~~~~~

The middle column runs from 804.16 to 1,495.52 um, 691.36 um wide against the
base's 882.90 um, over the whole core height. Its unit regions keep their
order, shares of the width and the base's 45% density, so they grow taller.

==========  =====================  ============  ===================  ============
Region      Logic (um2, run k04)   Width (um)    Height at 45% (um)   Base (um)
==========  =====================  ============  ===================  ============
normalizer  103,430                207.4         1,108.2              867.8
ingress     92,094                 311.1         657.8                515.1
sequencer   60,371                 172.8         776.2                607.8
==========  =====================  ============  ===================  ============

The regions and the four channels hold 383,527 um2 of the logic as
synthesized. The rest is the top level's cells and the scan twins' extra
area, and the placement, tree and repair buffers come on top. These belong to
no region and are placed freely.

The column's Metal2 and Metal4 tracks fall from 3,679 to 2,880, and its Metal3
and Metal5 tracks from 5,886 to 5,400, while the same nets cross it: the
ingress lanes from the north pins down to the four mouths, and the east
pairs' read-out west to the normalizer. Round d01 counts both on the placed
layout.

Pins
----

North edge
~~~~~~~~~~

Every north pin is in the base's slot, at the base's x, since the west column
and its halo are where they were. Only the y of the edge changes.

===================  =========  ================  ==============
Interface            Slots      x range (um)      Over
===================  =========  ================  ==============
Estimate egress      0 to 65    806.64 to 993.84  middle column
Error ingress        74 to 218  1,019.76 to       middle column
                                1,434.48
AHB-Lite             227 to     1,460.40 to       middle column
                     321        1,731.12          to slot 239,
                                                  east band from
                                                  slot 240
Free                 322 to     1,734.00 to       east band
                     515        2,289.84
===================  =========  ================  ==============

194 slots stay free at the east end, against the 70 that the base keeps.

West edge
~~~~~~~~~

The west edge keeps the base's three stretches and groups. Scan and the
clocks keep 1.68 um. The band's stretch is 1,037.52 to 1,134.00 um, 96.48 um,
and the BIST port's 97 pins need 163 um at 1.68 um. Splitting the port over
two stretches would part bist_dout from the rest of it, so the BIST port
takes a pitch of 0.84 um (two Metal3 tracks), 80.94 um, centred in the
stretch. Each pin centre is on a Metal3 track (0.21 + 0.42 k um), and the
track between two pins is blocked by their spacing, so the chip's router
reaches each pin straight along its own track. Each pin keeps its place in
the base's order along the edge.

==================  ====================================  ==========  ===================
Stretch             Ports                                 Pitch (um)  y range (um)
==================  ====================================  ==========  ===================
Lower channel       scan_in[0] to [7] and scan_out[0]     1.68        206.46 to 316.08
                    to [7], interleaved
Upper channel       scan_mode, scan_en, hresetn, hclk,    1.68        721.44 to 831.06
                    rst_core_n, clk_core
North band          bist_en to bist_dout[63]              0.84        1,037.52 to
                                                                      1,134.00
==================  ====================================  ==========  ===================

``make REVISION=S check-pin-order`` holds the pins to the base's final layout:
the same pins on the same edge, layer and shape, in the same order along each
edge.

Spare cells
-----------

The spares follow revision B's rules: the same 27-cell cluster, every point
of the standard-cell area within 130 um of a cluster centre (so every cell
within 150 um of a spare of each kind), and the spare flops on the clk_core
tree, the core reset tree, scan_en and the chains from the start. The flow
derives the clusters from the free rectangles, so the count follows the
smaller middle column and band. Each rectangle gets the lattice of nx by ny
centres with the fewest clusters for which half the column pitch plus half
the row pitch is at most 130 um, so each rectangle has pitches of its own
(middle column: 115.2 and 141.75 um).

=====================  ===================  ========  ========
Area                   Size (um)            nx, ny    Clusters
=====================  ===================  ========  ========
Middle column          691.4 x 1,134.0      6, 8      48
North band, each end   794.6 x 107.8        6, 1      6
Channel, each of 4     794.6 x 109.6        6, 1      6
Total                                                 84
=====================  ===================  ========  ========

The 84 clusters hold 2,268 cells, of them 168 flops, and 30,787 um2, which is
1.19 points of the utilization (revision B: 114 clusters, 41,782 um2). Round
d01's placement reported the same count and area.

Settings
--------

vce_s reads every setting of revision B. These differ:

==========================  ================  ================  ==================================
Setting                     Revision B        vce_s             Reason
==========================  ================  ================  ==================================
fixed_core_size             2,472.00 x        2,280.48 x        the slot
                            1,236.06 um       1,134.00 um
target_utilization          0.54              0.6505            the check's figure before repair
utilization_window          0.5, 2.5 points   0.5, 2.95 points  the base's repair allowance in um2
band_min_height             120.0 um          64.26 um          the 97 BIST nets that run along
                                                                the band
bist_pin_pitch              1.68 um           0.84 um           97 BIST pins in a 96.48 um
                                                                stretch
estimate_via_resistance     platform          lef               wire estimates time the vias as
                                                                sign-off does
repair_via_resistance       platform          lef               route repair times the vias as
                                                                sign-off does
clock_root_reach            none              50 um             a clock root far from its pin
                                                                leaves its wire out of the
                                                                hand-off models (round d01)
==========================  ================  ================  ==================================

The flow's extraction gives vias the technology LEF's resistance in every
configuration. Revision B's placement and route repair kept the platform's
lower value so that its layout rebuilds unchanged, and vce_s places and
repairs on the LEF's value from its first round. The core reset trees are
built by place from the reset net's loads, as the scan_en tree is, so no
setting of them names a coordinate.

Hazards
-------

==============================================  =============================================================
Hazard                                          Handling
==============================================  =============================================================
Congestion in the channels and at the mouths    Same nets and tracks as the base. Judged at global route on
                                                the channels' and middle column's congestion map; detailed
                                                routing starts only with no overflow.
Middle column 22% narrower with the same        Vertical tracks 2,880 against 3,679. The congestion map of
crossing nets                                   the column is read in every round.
North band under 306 pins                       224 pins drop into the middle column, 82 turn along a band
                                                that gives them twice the tracks they need.
BIST pins at 0.84 um                            Metal3 pins 0.30 um wide leave 0.54 um between them, above
                                                the 0.21 um spacing. The pin-order check holds their order.
Utilization of 65% before repair                The standard cells take 35% of the free area. Repair,
                                                trees and hold padding added about 305,000 um2 in the
                                                base, 11.8 points of this core, so about 77% is expected
                                                at the end.
Hold padding                                    The same SRAM lead and hold margins as revision B, which
                                                padded 1,305 paths (base 1,149). Counted by place in
                                                every round.
IR drop on a smaller grid                       30 TopMetal1 straps a net against 33, the same current,
                                                so the drop rises by about a tenth (revision B 0.043%,
                                                limit 3%).
Clock insertion                                 The clocks enter at the same west stretch, and the farthest
                                                sink is nearer (about 3.0 mm against 3.2 mm of route).
                                                Limit 2.7 ns at every corner, revision B 1.7 ns at slow.
==============================================  =============================================================

Checks
------

The base's and revision B's own checks run on vce_s with ``REVISION=S``:
floorplan (utilization window above, aspect, SRAM places and halos, band at
least 64.26 um and channels at least their derived height, pins, scan chains,
layers), pin order, spares with their bad input, scan shift, four-state,
clock insertion at most 2.7 ns, TopMetal2, and equivalence of the final
netlist with the RTL.

Results
-------

Round d01 (``runs/d01.rst``) met the plan at placement and global route and
routed clean, but its hand-off models missed the DEF-extracted timing by up to
22 ps, because the clk_core root buffer stood 544 um from its pin. Round d02
(``runs/d02.rst``) moves the clock roots to their pins, and its flow builds the
derivative's layout. The figures below are from the record run g16, which
built the layout with ``make REVISION=S gds`` from a clean checkout of commit
f18cfac, signed it off and ran the project's checks on it.

.. image:: layout_s.png
   :width: 600

The routed derivative, drawn from run g16. It keeps the base's SRAM columns
and channels in a die 191.52 um narrower and 102.06 um lower, so the middle
column and the north band carry the loss.

vce_s is held to the base's limits, with the die held to the chip's slot in
place of the base's area. The Met column is vce_s's. Revision B's figures are
those of the same run for comparison.

======================  ========================  ==========================  =====================  ===
Target                  Limit                     vce_s (g16)                 Revision B (g16)       Met
======================  ========================  ==========================  =====================  ===
clk_core, slow corner   8.333 ns, 250 ps          +1.437 ns                   +1.328 ns              yes
Hold, fast and slow     50 ps uncertainty         +0.050, +0.202 ns           +0.053, +0.230 ns      yes
corners
Scan shift mode         25 MHz on both clocks     +3.793 ns                   +3.791 ns              yes
Die width, height       at most 2,300 and         2,299.68 x 1,149.12 um      2,491.20 x 1,251.18    yes
                        1,150 um                                              um
Aspect ratio            1.9 to 2.1                2.001                       1.991                  yes
Pins                    the base's edges,         all 427 pins, north slots   the base's             yes
                        layers, shapes and        the base's, BIST port at
                        order                     0.84 um
Spare cells             within 150 um of every    84 clusters, 2,268 cells,   114 clusters, 3,078    yes
                        cell, each kind           30,787 um2, farthest        cells, 41,782 um2
                                                  132.8 um
Utilization             none (65.05% before       66.04% at placement,        56.29% at placement,   n/a
                        repair, from the slot)    67.59% final                57.66% final
Global-route overflow   none before detailed      1 edge 1 track over         none                   no
                        routing                   adjusted capacity
Clock insertion delay   at most 2.7 ns            2.063 ns (slow)             1.921 ns (slow)        yes
Hand-off models         clock-to-output within    6.2 ps (slow)               7.2 ps (slow)          yes
                        10 ps of the DEF
Static IR drop          3% per rail               0.098% (VSS)                0.075% (VSS)           yes
DRC and LVS             kit decks, no waiver      0 markers, clean            0 markers, clean       yes
Power on the workload   none                      71.6 mW                     72.6 mW                n/a
Hold buffers            none                      971                         1,062 (base 1,118)     n/a
Coverage, mutants       as the base               100%, 100%, 29 of 30, 20    100%, 100%, 28 of 30,  yes
                                                  of 20                       20 of 20
======================  ========================  ==========================  =====================  ===

Revision B's insertion delay is the one measured again on the corrected
extraction. The hold buffers stand where the base's do, 829 of them in the
channels, 140 in the middle column and 2 in the north band, and 583 pad SRAM
inputs, 266 register or gate inputs and 122 scan inputs. Global routing left
one track over the adjusted capacity on one Metal2 gcell edge, and the router
cleared it with no violation.

The utilization starts above the base's 54% for the reasons given under
Utilization above.

These stand open on the released derivative:

- The BIST port's 97 pins stand 0.84 um apart on the west edge, on every
  second Metal3 track, so the track between two pins is blocked at the edge
  and the chip's router must reach each pin straight along its own track
  (West edge above, and the integration notes).
- The unit regions fill the upper two thirds of the middle column, so the
  lower channels' nets climb to them. The nets across the column above the
  lower mouths doubled against revision B (565 against 353, record of round
  d01). The layout routes clean, and the congestion figures of ``make
  congestion-map`` are an estimate from the routing guides, not the router's
  count.
