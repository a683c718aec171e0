c04: revision C with the spare gates' enable registers
======================================================

Round c04 is round c03 with two changes (``make REVISION=C gds`` into
``build/vce_c``, commit 6755b48):

* each spare gate's GATE comes from an enable register (a scan flop on the
  ungated clk_core with the core reset) whose D is the gate's tie-low cell,
  so that timing sees no constant at the gate and times the spare flops in
  both modes,
* each clock's root buffer stands within 50 um of its pin
  (``clock_root_reach``), so that the hand-off models see the clock wire
  (the clk_core root was 621.5 um from its pin in c03).

Result
------

The router ended with no violation, after global routing had left two
tracks over the adjusted capacity on two Metal4 gcell edges, as in c03.
Route repair found setup +1.071 ns and hold +0.007 ns on the extracted
wires, gave the slack beyond 0.3 ns to power recovery (800 cells resized,
715 of them down, with 728 hold and reset port buffers kept out), and added
28 hold buffers. ``signoff run signoff/vce_c.toml`` passed every check but
``record``, which needs the recorded run::

    PASS  constrained  19 of 19 items passed
    PASS  goals        5 of 5 items passed
    figures: cell_area_um2=5.3983e+05 power_mw=64.272 setup_slack_ns=0.61259 hold_slack_ns=0.059374

``make REVISION=C check-port-models-base`` gave at most 6.0 ps between the
models and the DEF-extracted timing, and every other own check passed
(floorplan, spares and their bad input, the spare clocking check and its bad
input, the spare timing with the enables high, insertion delay, TopMetal2,
scan shift through every chain, four-state, the final netlist's equivalence
and the hand-off read-back). A clean clone of commit ac75d04 rebuilt the
final DEF byte for byte (MD5 6f742fb6).

=============================  =================  =================  =================
Figure (sign-off)              Revision B (g11)   c03                c04
=============================  =================  =================  =================
Power, workload                72.694 mW          64.324 mW          64.272 mW
SRAM macros                    51.019 mW          51.017 mW          51.017 mW
Clock network                  7.426 mW           4.285 mW           4.235 mW
Flops                          12.269 mW          7.162 mW           7.212 mW
Data logic                     1.451 mW           1.448 mW           1.436 mW
Repair, hold, port buffers     0.529 mW           0.412 mW           0.371 mW
Cell area                      563,075 um2        541,751 um2        539,831 um2
Setup, func, slow              +1.165 ns          +0.406 ns          +0.613 ns
Setup, func, fast              +2.948 ns          +2.743 ns          +2.802 ns
Setup, shift, slow             +3.940 ns          +4.227 ns          +4.351 ns
Hold, fast / slow              +0.047 / +0.180    +0.053 / +0.227    +0.059 / +0.226
Hold buffers                   1,305              1,056              719
Clock tree cells               1,613              1,231              1,426
clk_core insertion, slow       1.832 ns           1.849 ns           1.128 to 2.112 ns
clk_core register skew, slow   0.175 ns           0.262 ns           0.224 ns
Static IR drop                 0.043%             not read           0.042%
Unconstrained endpoints        0                  50                 0
=============================  =================  =================  =================

Cell area by origin (um2, ``make added-cells`` classes):

==========================  ============  ============  ============  ============
Origin                        Revision B           c02           c03           c04
==========================  ============  ============  ============  ============
Synthesized flops                291,033       290,854       290,848       290,876
Synthesized logic                152,899       158,023       144,145       144,212
Spare clusters and gates          41,782        42,236        42,236        42,871
Clock trees                       27,680        20,174        21,967        22,528
Hold buffers                      14,154         5,882        10,364         6,198
Design repair buffers             10,025        13,619         8,880         9,540
Tie cells                          7,192         7,207         3,934         3,948
scan_en tree                       6,907         6,916         7,004         7,013
Setup repair                       5,955         1,183         6,617         6,261
Port buffers                       3,143         3,453         3,228         3,841
Core reset trees                   2,299         2,299         2,529         2,544
Total                            563,075       551,846       541,751       539,831
==========================  ============  ============  ============  ============
