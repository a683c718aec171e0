VCE floorplan
=============

The vce block is one flat level with eight RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs. They stand in two columns of two facing pairs against the west and east
edges, and each pair's bank logic sits in the channel between its two SRAMs.
The middle column and a band along the north edge hold the rest of the logic,
and all 306 interface pins are on the north edge.

.. image:: layout_placed.png
   :width: 100%

The picture shows the base after placement in run g17 (commit 2a9d641), drawn
by ``make pictures``. The green blocks are the SRAMs, and the grey boxes are
the placement regions.

The figures in this document come from run p02 unless another run is named.
That run synthesized the RTL of the working tree at LANES = 2, and the flow
scripts of commit 05a7279 placed it. ``make place`` places the present RTL,
and ``make check-floorplan`` holds that placement to the targets below.

Outline
-------

The core is sized for 54% utilization at the first placement, counted as the
standard-cell area with every flop at the size of its scan twin, plus the
eight SRAMs, over the core area. With a 2:1 outline the core height is::

    H = sqrt((cell area + SRAM area) / (0.54 * 2))

=================================  ====================
Quantity                           Value
=================================  ====================
Cell area with scan flops          445,860 um2
SRAM area (8 x 784.48 x 191.34)    1,200,819 um2
Core height before rounding        1,234.8 um
Core height (327 rows of 3.78 um)  1,236.06 um
Core width (5,150 sites of 0.48)   2,472.00 um
Core margin (x, y)                 9.60 um, 7.56 um
Die                                2,491.20 x 1,251.18 um
Aspect ratio of the die            1.991
=================================  ====================

The height is rounded to whole rows, which are nine Metal1, Metal3 and Metal5
tracks of 0.42 um, and the width to whole sites, which are one Metal2 and
Metal4 track of 0.48 um. The floorplan script derives every figure from the
synthesized netlist, so a new netlist gives a new outline.

Vertical stack
--------------

Each column holds, from south to north, the lower pair (pair 1 west, pair 3
east), a 7.56 um gap, the upper pair (pair 0 west, pair 2 east) and the north
band. In each pair the upper SRAM is in orientation R0 and the lower one in
MX, so both pin edges face the channel between them. The SRAMs stand flush
with the west and east core edges.

============================  ====================  ==============
Item                          Height (um)           y range (um)
============================  ====================  ==============
Bank 3 or 7, MX               191.34                7.56 to 198.90
Channel of pair 1 or 3        124.74                198.90 to 323.64
Bank 2 or 6, R0               191.34                323.64 to 514.98
Gap between pairs             7.56                  514.98 to 522.54
Bank 1 or 5, MX               191.34                522.54 to 713.88
Channel of pair 0 or 2        124.74                713.88 to 838.62
Bank 0 or 4, R0               191.34                838.62 to 1,029.96
North band                    213.66                1,029.96 to 1,243.62
============================  ====================  ==============

The channel height is the larger of two needs, plus a 7.56 um halo at each
pin edge, rounded up to whole rows:

- Cells. The largest pair holds 31,928 um2 of logic (two banks and their
  read-out select). At 60% density over the 794.56 um channel that needs
  67.0 um.
- Wires. The largest pair has 180 nets that leave the channel through its
  mouth. These may take 35% of the channel's Metal3 and Metal5 tracks, which
  leaves the rest for the wires to the 696 SRAM signal pins along the channel
  and for the global router's reserve of 30%. That needs
  180 x 0.42 / (2 x 0.35) = 108.0 um.

So a channel is 108.0 + 2 x 7.56 = 123.1 um, which rounds to 33 rows or
124.74 um. The north band takes what is left, 213.66 um, and the floorplan
script stops if the band would fall below 120 um. The stack therefore fits
with 93.66 um to spare.

Run c01 shows why the wires decide. It sized the channel for the cells alone
(83.16 um), and global routing then found 4.3% of the die over what detailed
routing can fill, against 0.2% at 124.74 um in run p01 (see runs/c01.rst).

Channel mouths
--------------

The mouth of each channel opens on the middle column. Between the two halos it
is 109.62 um high, which gives 261 Metal3 and 261 Metal5 tracks. The grid puts
no strap into a channel, so all 522 tracks carry signals.

=======  ===========  ==============  ==========
Pair     Mouth nets   Tracks (M3+M5)  Share
=======  ===========  ==============  ==========
0        180          522             34%
1        177          522             34%
2        175          522             34%
3        179          522             34%
=======  ===========  ==============  ==========

The mouth nets are the ingress lanes and pilot bits of two banks, the pair's
64-bit read-out, the BIST background and controls, and the sequencer's
maintenance controls. The two column selects, u_column0 and u_column1, sit in
the normalizer's region at the north-west of the middle column, so only 64
bits of each column reach the normalizer's final select.

Placement regions
-----------------

Each region is inclusive: its members must stay inside it, and other cells may
use its free rows. Repair buffers that land over an SRAM or in a channel's
halo join the nearest channel's region before each legalization, since the
legalizer would otherwise move them out of the channel.

==========  ===========================================  ========================
Region      Members                                      Place
==========  ===========================================  ========================
channel0    u_bank0, u_bank1, u_pair0                    upper west channel
channel1    u_bank2, u_bank3, u_pair1                    lower west channel
channel2    u_bank4, u_bank5, u_pair2                    upper east channel
channel3    u_bank6, u_bank7, u_pair3                    lower east channel
normalizer  u_normalizer, u_column0, u_column1           west 30% of the middle
                                                         column, from the north
                                                         edge down
ingress     u_ingress, u_pilot                           next 45%, below the
                                                         ingress pins
sequencer   u_sequencer, u_ahb, u_regs, u_bist           east 25%, below the
                                                         AHB-Lite pins
==========  ===========================================  ========================

The three north regions are as tall as their logic needs at 45% density (837,
515 and 608 um in run p02). Every cell carries its unit's path because
synthesis keeps the units as modules and writes the netlist flat with those
paths.

Pins
----

North edge
~~~~~~~~~~

The north edge has pin slots every 2.88 um (six Metal4 tracks), from the first
slot east of the west column's halo to the core's east edge. The pins take
consecutive slots in the order of the neighbors' port lists, with eight free
slots between interfaces. Pins are 0.30 x 1.00 um on Metal4.

===================  ======================  =========  ================
Interface            Port list               Slots      x range (um)
===================  ======================  =========  ================
Estimate egress      flow/neighbors/         0 to 65    806.64 to 993.84
                     precoder.txt
Error ingress        flow/neighbors/         74 to 218  1,019.76 to
                     error_collector.txt                1,434.48
AHB-Lite             flow/neighbors/         227 to     1,460.40 to
                     fabric.txt              321        1,731.12
Free                                         322 to     1,734.00 to
                                             581        2,479.92
===================  ======================  =========  ================

That leaves 260 free slots at the east end, against the 70 that the estimate
bus needs when the ECO moves it past the AHB-Lite pins.

Each port list has one port or bus bit a line, west to east, and every bus
runs from bit 0 in the west:

- precoder.txt: est_data[0] to [47], est_tag[0] to [15], est_valid,
  est_ready.
- error_collector.txt: err_data[0] to [127], err_victim[0] to [3],
  err_tone[0] to [1], err_sym[0] to [4], err_scale[0] to [2], err_last,
  err_valid, err_ready.
- fabric.txt: ahb_sel, ahb_addr[0] to [11], ahb_trans[0] to [1], ahb_write,
  ahb_size[0] to [2], ahb_burst[0] to [2], ahb_prot[0] to [3], ahb_mastlock,
  ahb_ready, ahb_wdata[0] to [31], ahb_rdata[0] to [31], ahb_readyout,
  ahb_resp, ahb_irq.

If a neighbor changes its order, edit its list and run ``make place``.

West edge
~~~~~~~~~

The west-edge pins are on Metal3, every 1.68 um (four tracks), centred in the
three stretches of the edge that the SRAM column leaves free. The south and
east edges have no pins.

====================  ==================================  ===================
Stretch               Ports                               y range (um)
====================  ==================================  ===================
Lower channel         scan_in[0] to [7] and scan_out[0]   206.46 to 316.08
                      to [7], interleaved
Upper channel         scan_mode, scan_en, hresetn, hclk,  721.44 to 831.06
                      rst_core_n, clk_core
North band            bist_en, bist_ready, bist_sel,      1,037.52 to
                      bist_men, bist_wen, bist_ren,       1,236.06
                      bist_addr, bist_din, bist_bm,
                      bist_dout
====================  ==================================  ===================

The clock pins sit in the upper channel's stretch, near the middle of the west
edge, so the longest clock route (to the south-east corner) is about 3.2 mm.

Power grid
----------

=================  ==========  ==========  ===========  ==========================
Layer              Direction   Width (um)  Pitch (um)   Use
=================  ==========  ==========  ===========  ==========================
Metal1             horizontal  0.44        3.78         rails on every row
Metal5             horizontal  2.00        30.24        straps over each SRAM,
                                                        first VSS strap 5.04 um
                                                        and first VDD strap
                                                        20.16 um above its
                                                        lower edge
TopMetal1          vertical    4.00        75.60        straps over the whole
                                                        core, first VSS strap
                                                        18.9 um and first VDD
                                                        strap 56.7 um from the
                                                        core's west edge; the
                                                        block's supply pins
=================  ==========  ==========  ===========  ==========================

The pitch is that of one net, and VDD and VSS straps alternate at half of it.
The rails reach TopMetal1 through stacked vias at every crossing. The Metal5
straps join each SRAM's Metal4 pins (VDD!, VDDARRAY! and VSS!, which the
global connection puts on VDD, VDD and VSS) and rise to TopMetal1. At a pitch
of 30.24 um every SRAM, in either orientation, has a VDD strap across the
short VDD! pins within 38.8 um of its pin edge and several across the
VDDARRAY! pins. Nothing is drawn on TopMetal2, which belongs to the chip, so
the kit's TM2.bR rule is met without a TopMetal2 shape in the block.

The chip feeds the block through its own horizontal TopMetal2 straps, which
cross the block's TopMetal1 pins. For the static IR-drop analysis, take these
straps as a VDD and VSS pair every 151.2 um (two TopMetal1 pitches). The feed
points are then on every TopMetal1 strap of the net, at y = 37.8 + k x 151.2 um
for VDD and y = 113.4 + k x 151.2 um for VSS, from the die's south edge.

Sign-off reads the static drop on the routed layout at the workload's
activity, with these feed points. Run g17 (commit 2a9d641) gave 0.037% on VDD
and 0.144% on VSS at 70.3 mW, against the limit of 3%. No estimate before
routing is quoted, since none was made from a committed script.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, before the
grid is built. The chains are stitched by place after the first global
placement. The clk_core tour climbs the middle column and turns into each
channel at its mouth, out along its lower half and back along its upper half,
so that no link crosses an SRAM. The tour is then cut into seven chains of
equal length. The hclk flops form chain 7. A chain never ends on the first
stage of a synchronizer, whose data comes from the other clock, a tie or an
asynchronous reset.

=========  ========  ======
Chains     Clock     Flops
=========  ========  ======
0 to 6     clk_core  631 or 632 each, 4,422 in all
7          hclk      74
=========  ========  ======

The 41 clock gates (sg13g2_slgcp_1) have SCE on scan_en. The scan_en tree is
built once the timing-driven placement is done. Its 4,618 loads are clustered
by place, at most eight to a buffer, with each buffer at its cluster's centre,
and the buffers are clustered again level by level up to one root beside the
port. That gives 664 buffers in five levels (578 sg13g2_buf_2, 73
sg13g2_buf_4 and 13 sg13g2_buf_8). The tree's nets and buffers are dont_touch,
so repair neither rebuilds nor resizes it. After the clock tree the flow's own
constraints free scan_en and bound it to 30 ns, the shift cycle less the
tester's quarter, so that repair sees the shift paths without timing the tree
at the functional period.

Placement
---------

Placement runs a first global placement, stitches the chains, places again
timing-driven without the placer's own repairs, builds the scan_en tree, then
repairs slew, capacitance and fanout, legalizes, mends setup and legalizes
again. Hold is left for after the clock tree. Timing at
placement uses the slow corner, placement parasitics, 5% derates and the
specification's uncertainty, with ideal clocks.

==================  ========  ====================  ====================
Mode and clock      Check     Worst slack (ns)      Path
==================  ========  ====================  ====================
func, clk_core      setup     +0.354                ingress scale to the
                                                    sample register of
                                                    u_bank1
func, clk_core      hold      -0.703                u_bank1 BIST data to
                                                    A_BIST_DIN (SRAM hold)
func, hclk          setup     +7.242                AHB read data to
                                                    scan_out[7]
func, hclk          hold      +0.201                ahb_wdata to the bridge
shift, clk_core     setup     +25.980               est_ready to the egress
                                                    register
shift, clk_core     hold      +0.198                err_sym to the ingress
                                                    register
shift, hclk         setup     +27.242               AHB read data to
                                                    scan_out[7]
shift, hclk         hold      +0.201                ahb_wdata to the bridge
==================  ========  ====================  ====================

The hold misses at placement are the SRAM inputs' hold time with ideal
clocks. The clock tree takes the SRAM clocks early and delay cells pad the
rest.

==========================  ==============
Figure                      Run p02
==========================  ==============
Standard cells              24,908
Standard-cell area          475,041 um2
Utilization (check)         54.85%
Global-route track usage    24.6%
Tracks over the reserve     1,428 on 897 gcell edges
Die over 100%               0.3%
Tightest place              130%, east end of channel 2
==========================  ==============

Clock trees
-----------

The clock stage (``make clock``) starts from the placed design. It drops the
placement regions, gives every port a buffer, builds the trees of clk_core and
hclk, hangs each SRAM on the built clk_core tree and then repairs setup and
hold. The figures of this section come from run g01 unless another run is
named.

Trees
~~~~~

Both clocks enter on the west edge, in the stretch of the upper west channel.
Each tree is built from sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, with an
sg13g2_buf_16 at the root, and is routed on Metal3 to Metal5. The leaf
clusters hold at most 8 sinks within 50 um, because the kit's Liberty limits
every output to a fanout of 8, and the tree builder is held to a skew of
0.15 ns.

=========  ==========================================  =================
Clock      Sinks                                       Clock gates
=========  ==========================================  =================
clk_core   every clk_core flop, 16 SRAM clock pins     34 sg13g2_slgcp_1
hclk       74 flops (AHB-Lite slave and bridge half)    7 sg13g2_slgcp_1
=========  ==========================================  =================

Once a tree is built, the clock stage moves its root buffer to within 50 um
of the clock pin. The hand-off model sees a clock port's net as one pin
capacitance, so the wire to a root that stands further in would be missing
from every arc of that clock. In run g17 the tree builder had put the base's
clk_core root 655.8 um and its hclk root 184.3 um from their pins.

Early SRAM clocks
~~~~~~~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner leaves no time for logic behind
A_DOUT, and its inputs need up to 1.4 ns of hold there. Every SRAM is
therefore clocked about 0.5 ns ahead of its bank's flops, which gives the read
capture register more time and covers most of that hold time.

The tree builder would balance the SRAM clock pins with the flops, so the
clock stage takes A_CLK and A_BIST_CLK of all eight SRAMs off clk_core before
it builds the tree. Once the tree stands, each SRAM gets an sg13g2_buf_8 of
its own, placed in the channel about 15 um from the SRAM's clock pins, which
drives both of them. The buffer's input joins the tree net that best meets the
lead at the slow corner. A net is a candidate if its driver stands within
400 um of the clock pins and it has fewer than 8 loads. Each candidate is
judged by its driver's arrival plus 0.15 ns for the new buffer and 0.4 ps for
every micron of wire, against the mean arrival at the bank's flops less
0.5 ns.

``make check-clock-latency`` measures the trees on the final layout with the
constraints' late derate. Each corner reads the SPEF of the RC corner that
sign-off times it with, and the check prints the file and RC corner that it
reads:

=========  ==========  ====================
Corner     RC corner   SPEF
=========  ==========  ====================
slow       maximum     ``vce_slow.spef``
typical    nominal     ``vce_typical.spef``
fast       minimum     ``vce_fast.spef``
=========  ==========  ====================

The three files hold one extraction and differ only in their capacitance
unit (1.12, 1 and 0.88 pF), so the check fails a corner whose SPEF carries
another unit, as it would if the nominal file were given at every corner. It
also fails if any driven net has no parasitics.

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     flop skew     over its      insertion
           (ns)          (ns)          bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       1.075-1.918   0.183         0.445-0.750   1.274-1.338
typical    0.694-1.224   0.114         0.281-0.474   0.821-0.869
fast       0.478-0.837   0.086         0.185-0.313   0.561-0.591
=========  ============  ============  ============  ============

These figures come from ``make check-clock-latency`` in the release run g18,
on a layout equal byte for byte to that of run g17 (commit 2a9d641), extracted
with the technology LEF's via resistance.

The lower end of the clk_core insertion delay is at the SRAM clock pins. The
specification's limit is 2.7 ns at every corner, so the tree keeps 0.78 ns in
hand at the slow corner. The lead shrinks with every other delay at the fast
corner, where the SRAM inputs still meet hold.

Placement regions
~~~~~~~~~~~~~~~~~

The clock stage drops the placement regions before it builds the trees. The
legalizer keeps a region's rows for the region's members, and the tree's
buffers belong to no region. In run t01, which kept the regions, every buffer
meant for a channel was legalized into the first free rows beyond the SRAM,
and the clock gates in the channels drove their subtrees across it. Every cell
is placed by the time the regions go, and later steps only legalize, so the
units stay where global placement put them.

==============================  ==============  ==============
Figure (slow corner, tree       t01, regions    Regions
only, before repair)            kept            dropped
==============================  ==============  ==============
clk_core insertion delay (ns)   1.75 to 3.05    1.56 to 1.71
clk_core skew (ns)              1.30            0.15
Slowest clock edge at a flop    867             82
(ps)
Clock wire (mm)                 531             119
Clock buffers                   1,549           1,512
==============================  ==============  ==============

Port buffers
~~~~~~~~~~~~

Every input that the logic reads and every output gets a buffer of its own
before the trees are built. Sign-off asks for a buffer or a pad at every port
that switches, and in run b01, the first routed layout, 97 ports failed that
item, since their flop or gate met the port directly. The clock ports get no
buffer, and the unread AHB-Lite inputs have no load to buffer. The repairs may
later resize a port buffer or turn an input buffer into a delay cell, which
still counts. The buffers cost the port paths little, since these keep over
2 ns of setup slack.

scan_en tree
~~~~~~~~~~~~

scan_en drives the SE pin of every scan flop and the SCE pin of every clock
gate, over 4,500 pins in all. Its buffer tree comes from the design repair at
placement, as described under `Scan`_, and is in place before the clock trees.
From the clock stage on, the timing of every step frees scan_en from its case
analysis, so that the repairs also see the shift paths and the tree's own
delay.

Hold padding
~~~~~~~~~~~~

Hold is repaired only once the trees stand, at the slow and fast corners
together, after the tree and again on the global routes. The margin is
0.05 ns, and the SRAM clock pins carry 0.1 ns more hold uncertainty, because
the SRAM inputs' hold reads worse on the extracted wires than on the
estimates. Run g01 added about 980 hold buffers this way, most of them on
scan links and SRAM inputs, and sign-off found 0.048 ns of hold slack
at the fast corner.

150 MHz grade
-------------

The 150 MHz grade keeps this floorplan's outline, SRAM arrangement, regions,
pins and power grid, with the core fixed at the base's size instead of being
sized from its netlist. Its clock stage differs in the SRAM lead and the read
capture, and it builds core reset trees beside the scan_en tree. The
differences and their reasons are in :doc:`grade_150`.

Checking the floorplan
----------------------

``make check-floorplan`` reads the placed DEF and fails if any of these does
not hold:

- The utilization lies between 53.5% and 56.5%. The core is sized for 54.0%
  before any repair. Rounding the height to a row moves the result by under
  0.2 points, and the buffers of the first repairs add up to 2 points, so the
  window is 0.5 points below the target and 2.5 above it.
- The die's aspect ratio is 2.0 within 0.05.
- The SRAMs of banks 0 to 3 stand in the west column and 4 to 7 in the east
  column, even banks in R0 above odd banks in MX, pairs 0 and 2 above pairs 1
  and 3, and no cell lies in a halo.
- The north pins follow the three port lists, every other pin is on the west
  edge, and at least 70 slots are free at the east end.
- Every flop is a scan flop, each of the eight chains runs from scan_in to
  scan_out, chains 0 to 6 hold only clk_core flops and are balanced, chain 7
  holds only hclk flops, no chain ends on a synchronizer's first stage, every
  clock gate's SCE comes from scan_en, and no net of the scan_en tree drives
  more than eight pins.
- Signals route on Metal2 to Metal5, no signal wire lies above Metal5, and no
  supply shape lies on TopMetal2.

``make check-floorplan-bad`` turns an SRAM, swaps two north pins, moves a pin
to the east edge, drops a cell into a halo and cuts a scan link in a copy of
the layout, and passes only if the check fails on each of them.
