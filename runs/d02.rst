d02: vce_s with its clock roots at their pins
=============================================

Round d02 is d01 with one change. The hand-off models of d01 gave every
clk_core output 13 to 22 ps earlier than the timing of the final DEF on its
own extraction, because the tree builder had put the clk_core root buffer
544 um from its pin (``runs/d01.rst``). The clock stage now moves each
clock's root buffer to within 50 um of its pin when a layout sets
``clock_root_reach``, which only ``flow/derivative_s.tcl`` does::

    clock: clk_core root clkbuf_0_clk_core moved from 544.0 um to its pin
    clock: hclk root clkbuf_0_hclk moved from 51.9 um to its pin

It ran ``make REVISION=S gds`` from commit efccb2a into ``build/vce_s``. The
floorplan and placement are d01's, so the placed picture and the floorplan
check's figures are unchanged (``runs/d01_placed.png``).

Global route
------------

The global router ended with no overflow (total congestion 0 on every layer)
and 26.66% of the tracks in use, against one gcell edge over the adjusted
capacity in d01. The congestion map (``make REVISION=S congestion-map``, cuts
as in d01) is close to d01's, since the cells barely moved:

.. image:: d02_congestion.png
   :width: 600

==================================  =============  =============
Area                                H / V peak     >100% gcells
==================================  =============  =============
Channels, two quarters at the mouth  113% / 86%    106
Channels, two quarters at the end   104% / 86%     6
Mouths                              100% / 105%    4
North band, both ends               100% / 71%     2
Middle column, north half           108% / 133%    217
Middle column, south half           108% / 124%    104
==================================  =============  =============

The cuts carry 569 nets above the lower mouths (20% of 2,880 tracks), 1,000
between the normalizer and ingress regions (19%) and 1,081 between the
ingress and sequencer regions (29%). The worst gcell is at (882.0, 579.6) um,
beside the normalizer's region between the west mouths, as in d01.

=============================  ==========  =========================================
Timing at global route (flow)  Slack       Path
=============================  ==========  =========================================
Setup, slow                    +1.270 ns   normalizer multiplier (recip_pair to
                                           product_high)
Hold, fast                     +0.061 ns   u_bank0 address register to A_ADDR[4]
=============================  ==========  =========================================

Routed layout
-------------

.. image:: ../doc/layout_s.png
   :width: 600

The routed layout (``make doc/layout_s.png``, drawn with
``flow/picture.tcl`` without the supply grid).

The router and antenna repair ended with no violation, and route repair
found nothing to repair (setup +1.078 ns, hold +0.007 ns on the flow's SRAM
hold margin). ``signoff run signoff/vce_s.toml`` passed every check but
``record``.

=====================================  ====================================================
Figure (sign-off, d02)                 Value
=====================================  ====================================================
Setup, func, slow                      +1.183 ns, u_normalizer.select_data[41] to
                                       bist_dout[41] (d01 +1.321 ns)
Hold, fast                             +0.053 ns, err_data[87] to u_ingress.beat_data[87]
                                       (d01 +0.055 ns)
Hold, slow                             +0.185 ns
Setup, shift, slow                     +3.779 ns
Placed cells                           29,638, of them 2,268 spares
Hold buffers                           1,052 (d01 1,017)
Static IR drop                         0.053% (VDD), 0.035% (VSS)
DRC, router, LVS                       0, 0, clean
=====================================  ====================================================

The worst setup path is again the BIST read-out to bist_dout, an output
budget, with 0.14 ns less than in d01. The tree was built again from the moved
root, and the cause of the difference was not traced further.

The models now agree with the DEF-extracted timing within 6.3 ps at the slow
corner, 4.4 ps at typical and 3.1 ps at fast (``make check-port-models-s``).

``make REVISION=S check-clock-latency``:

=========  ============  ============  ============
Corner     clk_core      SRAM lead     hclk
           insertion     over its      insertion
           (ns)          bank (ns)     (ns)
=========  ============  ============  ============
slow       1.154-1.842   0.58-0.61     1.043-1.080
typical    0.786-1.204   0.36-0.38     0.674-0.705
fast       0.565-0.840   0.24-0.25     0.464-0.487
=========  ============  ============  ============

Hold padding by ``scripts/hold_padding.py``: 1,052 buffers, 842 in the
channels and 210 in the middle column; 648 pad SRAM inputs, 350 register or
gate inputs and 54 scan inputs.

Every own check of revision B passed with ``REVISION=S``: floorplan and its
bad input, pin order and its bad input, spares (farthest 132.8 um) and their
bad input, clock insertion, TopMetal2, equivalence of the final netlist,
scan shift, four-state, the hand-off read-back and the port models. Two of
the plan's three attempts were used.
