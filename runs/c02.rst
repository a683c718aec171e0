c02: revision C, first round on the frozen RTL
==============================================

Round c02 is the first layout of revision C (revision C's rounds are
numbered from c02, since c01 names an earlier floorplan run of the base). It
ran from the working tree on commit 1fe7993 (``1fe7993+`` in the run table),
whose flow changes commit 6755b48 holds, ``make REVISION=C final`` with the
frozen RTL (``RTL=`` the files of
``design.json``) into ``build/vce_c02``, with measures a to e of the plan
(:doc:`../doc/revision_c`) and the technology LEF's via resistance in every
stage. The RTL clock gates (measure f) came in round c03. The breakdown of
revision B that the plan rests on is sign-off's power run c00 of the
released revision B (``make REVISION=B power-breakdown``).

Trials of the clock stage
-------------------------

Before the round, the clock stage ran on revision B's placed database with
the LEF's via values (x0) and with one setting changed at a time. Power is
``flow/power_estimate.tcl`` at the typical corner on placement parasitics
with the activity of run c00, spare branches included.

=====  ==============================  ==========  ============  =============  ======  =========
Trial  Change from x0                  Tree cells  Hold buffers  Setup, slow    Tree    Total
                                                   at the tree   (flow)         mW      mW
=====  ==============================  ==========  ============  =============  ======  =========
x0     none (revision B's settings)    1,616       986           +1.221 ns      7.760   72.619
x1     cluster span 100 um             1,056       783           +1.435 ns      6.348   71.100
x2     x1 and buf_2 in the tree        1,136       627           +1.443 ns      5.871   70.645
x3     span 150 um and buf_2           959         594           +1.377 ns      6.106   70.860
x4     x2 and SRAM lead 0.8 ns         1,136       546           +1.364 ns      5.873   70.613
x5     x2 and buf_1 in the tree        1,101       661           +1.459 ns      6.102   70.849
x6     span 75 um and buf_2            1,309       660           +1.416 ns      6.186   70.947
=====  ==============================  ==========  ============  =============  ======  =========

x4's settings were taken. With the SRAM lead at 0.8 ns, bank 0's SRAM clock
arrives 0.914 ns ahead of its registers at the slow corner (x2: 0.625 ns).
Placement with and without the 10% slew and capacitance margin on the same
floorplan gave 1,232 and 1,056 design repair buffers, so the margin adds
buffers at placement, as it must.

Result
------

The round routed with no violation. Global routing had one track of
overflow on one gcell edge at its first pass, as revision B had, and none
after repair. ``signoff run signoff/vce_c.toml --only power,slack,electrical``
on the round's layout gave::

    PASS  power        4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        41 of 42 items passed
            fail recovery/shift/slow_1p08V_125C: -1.277 ns (at least 0), rst_core_n to
            u_bank5.capture_enable$_DFF_PN0_/RESET_B; 8 of 848 endpoints miss
    figures: power_mw=68.99

The power goal is met by the layout measures alone. The miss is the core
reset in scan shift, where rst_core_n bypasses its synchronizer and must
reach every register within the tester's 10 ns. The path is 60 cells long:
25 slew buffers from the west pin to the bypass gate beside the
synchronizer, 1.6 mm away, and 35 along a reset net of 24 RESET_B pins (the
banks' capture_enable, busy and sram_enable) that no planned tree served,
because revision B builds trees only for nets of over 100 pins. Revision B
had 34 cells on this path and +3.889 ns (flow extraction). The LEF's via
resistance made repair cut the wires shorter, and power recovery, which the
flow times in the functional mode alone, where scan_mode blocks this path,
took the chain's buffers down to buf_1 and buf_2. A run without the margin
(c02n) had the same 60 cells and +0.030 ns.

Round c03 builds a planned tree for every reset net of more than 16 RESET_B
pins and keeps the reset ports' buffers and the hold buffers out of power
recovery.

=============================  =================  =================  ===================
Figure                         Revision B (g11)   c02                c02n (no margin)
=============================  =================  =================  ===================
Power, workload                72.694 mW          68.990 mW          not run
Clock network                  7.426 mW           5.005 mW
Flops                          12.269 mW          11.059 mW
Spare flops                    1.185 mW           0.002 mW
Data logic                     1.451 mW           1.535 mW
Repair, hold, port buffers     0.529 mW           0.373 mW
SRAM macros                    51.019 mW          51.018 mW
Cell area                      563,075 um2        551,846 um2        549,379 um2
Setup, func, slow              +1.165 ns          +0.247 ns          +0.365 ns (flow)
Setup, func, fast              +2.948 ns          +2.829 ns          not run
Setup, shift, slow             +3.940 ns          -1.277 ns          +0.030 ns (reset
                                                                     path, flow)
Hold, fast / slow              +0.047 / +0.180    +0.057 / +0.225    +0.043 ns fast (flow)
Hold buffers                   1,305              675                445
Clock tree cells               1,613              1,133              1,120
Design repair buffers          1,105              1,631              1,579
clk_core insertion, slow       1.832 ns           0.913 to 2.084 ns  1.211 to 2.364 ns
Overflow at global route       1 track, 1 edge    1 track, 1 edge    none
=============================  =================  =================  ===================

The area misses the 545,000 um2 goal by 6,846 um2. The margin cost 52
design repair buffers against c02n, and route repair found one slew
violation with it. The differences in hold and setup buffers between c02
and c02n come from two placements, not from the margin alone.

Cell area by origin (um2, ``make added-cells`` classes):

==========================  ============  ============
Origin                        Revision B           c02
==========================  ============  ============
Synthesized flops                291,033       290,854
Synthesized logic                152,899       158,023
Spare clusters and gates          41,782        42,236
Clock trees                       27,680        20,174
Hold buffers                      14,154         5,882
Design repair buffers             10,025        13,619
Tie cells                          7,192         7,207
scan_en tree                       6,907         6,916
Setup repair                       5,955         1,183
Port buffers                       3,143         3,453
Core reset trees                   2,299         2,299
Total                            563,075       551,846
==========================  ============  ============
