d01: the derivative vce_s in the 2,300 x 1,150 um slot
=======================================================

Round d01 is the first layout of vce_s, with the plan of
``doc/derivative_s.rst`` as corrected by its review (cases D1 to D14). It ran
``make REVISION=S gds`` from the working tree that commit 3abcfbe holds, into
``build/vce_s``, and ``make REVISION=S gds`` from that commit rebuilds the
same final DEF. The round was judged at placement and global route before it
went on to detailed routing.

Placement
---------

The floorplan script gave the plan's figures, and the spares' report gave the
plan's count::

    floorplan: core 2280.48 x 1134.00 um (raw height 1126.7), die 2299.68 x 1149.12 um
    floorplan: channel 124.74 um (cells 66.9 um, wires 109.2 um), north band 111.60 um
    floorplan: region normalizer 103430 um2, 207.4 x 1108.2 um
    pins: north slots from x 806.64 at 2.88 um, 322 taken, 194 free at the east end
    spares: 84 clusters, 2268 cells, 30786.74 um2
    check_floorplan: pass utilization: 66.07% against 65.05% (-0.50 to +2.95 points), 1.19 points of it in 2268 spare cells
    check_floorplan: pass band: north band 111.60 um above the SRAMs, at least 64.26 um

.. image:: d01_placed.png
   :width: 600

The placed layout (``make REVISION=S place``, drawn with ``flow/picture.tcl``).
The unit regions fill the upper two thirds of the middle column, and the
lower middle column holds spares and few other cells, since every region is
sized from the north edge down.

Global route
------------

The global router ended with one gcell edge one track over the adjusted
capacity, with free tracks left on it, as revision B's layout did::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

``make REVISION=S congestion-map`` with the cuts below gives the map. It
counts each net's guide in every gcell that the guide crosses in its layer's
direction, against the tracks less the router's adjustment of 0.3, so its
figures run above the router's own count; revision B's layout, which routed
clean, reads up to 125% on the same map.

.. image:: d01_congestion.png
   :width: 600

Green is SRAM, yellow to red is 50% to 100% of the adjusted tracks, dark red
is above. Figures are the peak usage of horizontal (Metal3 and Metal5) and
vertical (Metal2 and Metal4) tracks and the count of gcells above 100%.

==================================  =============  =============  ==============  ==============
Area                                vce_s, H / V   vce_s, >100%   Revision B,     Revision B,
                                    peak           gcells         H / V peak      >100% gcells
==================================  =============  =============  ==============  ==============
Channels, two quarters at the mouth  121% / 81%    97             113% / 81%      92
Channels, two quarters at the end   104% / 81%     6              104% / 86%      4
Mouths                              96% / 105%     4              92% / 100%      2
North band, both ends               100% / 71%     2              71% / 52%       0
Middle column, north half           104% / 129%    185            125% / 119%     183
Middle column, south half           100% / 124%    111            96% / 110%      19
==================================  =============  =============  ==============  ==============

The middle column carries more than in revision B: the nets across a cut just
above the lower mouths rose from 353 on 3,678 vertical tracks (10%) to 565 on
2,880 (20%), because the unit regions stand higher and the lower channels'
nets climb to them. The region boundaries carry 999 nets on 5,276 tracks
(normalizer to ingress, 19%) and 1,076 on 3,696 (ingress to sequencer, 29%),
against 21% and 34% in revision B. The worst gcell is at (882.0, 687.6) um,
beside the normalizer's region between the west mouths.

===================================  =====================  =========================================
Timing at global route (flow)        Slack                  Path
===================================  =====================  =========================================
Setup, slow                          +1.467 ns              normalizer multiplier (recip_pair to
                                                            product_low)
Hold, fast                           +0.059 ns              u_bank3 address register to A_ADDR[3]
===================================  =====================  =========================================

With no overflow and setup and hold met, the round went on to detailed
routing.

Routed layout
-------------

The router ended with no violation, and antenna repair with none. Route
repair found nothing to repair on the extracted wires (vias at the technology
LEF's 20 ohm)::

    timing: routed slow clk_core max slack 1.228 ns from u_normalizer.select_data[20]$_DFF_P_/Q to bist_dout[20]
    timing: routed fast clk_core min slack 0.015 ns from u_bank4.bist_address[7]$_DFF_P_/Q to u_bank4.u_sram.u_macro/A_BIST_ADDR[7]
    route_repair: nothing to repair

The flow's hold figure carries the 0.1 ns of extra uncertainty that it puts on
the SRAM clock pins. ``signoff run signoff/vce_s.toml`` on this layout passed
every check but ``record``, since ``runs/signoff.csv`` had no row for vce_s
yet.

=====================================  ====================================================
Figure (sign-off, d01)                 Value
=====================================  ====================================================
Setup, func, slow                      +1.321 ns, u_normalizer.select_data[20] to
                                       bist_dout[20] (revision B +1.165 ns)
Hold, fast                             +0.055 ns, err_data[61] to u_ingress.beat_data[61]
                                       (revision B +0.047 ns)
Hold, slow                             +0.193 ns
Setup, shift, slow                     +3.714 ns
Placed cells                           29,416, of them 2,268 spares
Cell area                              548,501 um2
Utilization                            67.6% (cells and SRAMs over the core)
Static IR drop                         0.055% (VDD), 0.033% (VSS)
DRC, router, LVS                       0, 0, clean
=====================================  ====================================================

Hold padding
------------

``scripts/hold_padding.py`` follows every hold buffer to the pins it pads.

=====================  =====  ==========  ========  ============  ==========  ======
Layout                 Count  Channels    Middle    SRAM inputs   Register    Scan
                                          column                  or gate     inputs
=====================  =====  ==========  ========  ============  ==========  ======
vce (base)             1,149  1,047       102       715           366         68
vce_b                  1,305  1,120       185       897           327         81
vce_s (d01)            1,017  835         182       637           348         32
=====================  =====  ==========  ========  ============  ==========  ======

vce_s pads 132 fewer paths than the base and 288 fewer than revision B, most
of them SRAM inputs. Its SRAM lead at the slow corner is 0.58 to 0.61 ns,
against 0.37 to 0.61 ns for revision B on the same extraction, so the early
SRAM clock covers more of the SRAMs' hold time. Why the lead is more even was
not traced.

Clock insertion
---------------

``make REVISION=S check-clock-latency`` on the final layout:

=========  ============  ==========  ============  ============
Corner     clk_core      clk_core    SRAM lead     hclk
           insertion     flop skew   over its      insertion
           (ns)          (ns)        bank (ns)     (ns)
=========  ============  ==========  ============  ============
slow       1.177-1.885   0.211       0.580-0.612   1.038-1.076
typical    0.772-1.207   0.120       0.364-0.384   0.672-0.703
fast       0.537-0.820   0.083       0.240-0.252   0.463-0.486
=========  ============  ==========  ============  ============

The limit is 2.7 ns at every corner.

Own checks
----------

``make REVISION=S`` with check-floorplan, check-pin-order, check-spares and
check-spares-bad, check-clock-latency, check-tm2, equiv-final, scan-shift and
four-state all passed on this layout. The farthest spare of any kind from a
placed cell is 132.8 um (xor2, reach 150 um), and the bad input with every
second cluster removed leaves a cell 245.6 um from its nearest xor2.

Hand-off models
---------------

``make check-port-models-s`` failed on this layout. Every clk_core output's
model came out 13 to 22 ps earlier than the timing of the final DEF on its
own extraction, at every corner, while the hclk outputs agreed within 5 ps::

    check_port_models: slow clock to output, max, 174 paths, largest difference -21.8 ps at est_tag[12], tolerance 10 ps
    check_port_models: fast clock to output, max, 174 paths, largest difference -14.3 ps at est_data[14], tolerance 10 ps

The tree builder put the clk_core root buffer 544 um from the clk_core pin,
at (493.4, 729.5) um, so the port drives 500 um of wire before the root
(revision B's root stands 164 um from its pin, and hclk's 52 um). A timing
model sees the port's net as one pin capacitance, so that wire's delay is
missing from every clk_core arc. Round d02 moves the roots to their pins.
