c03: revision C with the RTL clock gates
========================================

Round c03 ran ``make REVISION=C gds`` into ``build/vce_c`` from the working
tree on commit 1fe7993, on the patched RTL (measure f, 59 new gates on 787 register bits), with three fixes from
round c02 and the plan's review:

* a planned tree for every reset net of more than 16 RESET_B pins (three
  trees: 775, 197 and 58 pins),
* the hold buffers and the buffers of rst_core_n and hresetn kept out of
  power recovery (1,041 cells),
* the SRAM pins' tie cells shared, eight pins at most to a tie within
  90 um (448 of 520 ties taken out).

The patched RTL changed the core reset's structure: synthesis now drives
the register file's 775 RESET_B pins from a buffer behind the 197-pin net.
The tree builder therefore keeps a buffer that drives an earlier tree as
one load of the next tree, and lifts its dont_touch while it reconnects it.

Result
------

The round routed with no violation. Global routing ended with two tracks
over the adjusted capacity on two Metal4 gcell edges, against one in
revision B. ``signoff run signoff/vce_c.toml`` failed one check::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 50 endpoints are unconstrained: u_bank3.read_data[63]$_DFF_P_/SCD,
            u_bist.bank_addr[3]$_DFF_P_/SCD, u_bist.bank_men[7]$_DFF_PN0_/SCD, ...
            fail endpoints/shift: 50 endpoints are unconstrained: (the same)

Each of the 50 scan inputs follows a spare flop in its chain. The timer
propagates the tie-low cell's constant through the spare gate's GATE pin
and takes GCLK for a constant 0, in scan shift as well, where SCE is 1 and
the gate passes the clock (``sta::pin_sim_logic_value`` on spare_gate0 in
the shift mode: GATE 0, SCE 1, GCLK 0). The spare flops then launch nothing
that is timed. The project's insertion delay check found the same 228
clock pins without an arrival. The scan shift simulation passed through
every chain, so the function is right and only the timing is lost.

Round c04 drives each gate's enable from a register with the core reset,
whose D is the tie-low cell, placed in the same cluster. Timing sees no
constant at GATE, the spare flops are timed in both modes as revision B's
were, and the simulation still sees the gate closed after reset. A
metal-only change now moves that register's D to the free tie-high cell.

``make REVISION=C check-port-models-base`` also failed: clock to output
differed from the DEF-extracted timing by up to 17.9 ps (bist_dout[51],
slow), against 10 ps. The tree builder had put the clk_core root buffer
621.5 um from its pin, which the model sees as one pin capacitance, as in
round d01 of the derivative. Round c04 sets ``clock_root_reach`` to 50 um,
as the derivative does.

=============================  =================  =================  =================
Figure                         Revision B (g11)   c02                c03
=============================  =================  =================  =================
Power, workload                72.694 mW          68.990 mW          64.324 mW
Clock network                  7.426 mW           5.005 mW           4.285 mW
Flops                          12.269 mW          11.059 mW          7.162 mW
Data logic                     1.451 mW           1.535 mW           1.448 mW
Repair, hold, port buffers     0.529 mW           0.373 mW           0.412 mW
Cell area                      563,075 um2        551,846 um2        541,751 um2
Setup, func, slow              +1.165 ns          +0.247 ns          +0.406 ns
Setup, func, fast              +2.948 ns          +2.829 ns          +2.743 ns
Setup, shift, slow             +3.940 ns          -1.277 ns          +4.227 ns
Hold, fast / slow              +0.047 / +0.180    +0.057 / +0.225    +0.053 / +0.227
Hold buffers                   1,305              675                1,056
Clock tree cells               1,613              1,133              1,231
Clock gates (RTL and spare)    41                 51                 110
clk_core insertion, slow       1.832 ns           2.084 ns           1.849 ns
clk_core register skew, slow   0.175 ns           0.231 ns           0.262 ns
Overflow at global route       1 track, 1 edge    1 track, 1 edge    2 tracks, 2 edges
=============================  =================  =================  =================

The RTL gates cut the flops' power by 3.9 mW, about the 4.1 mW that the
plan estimated. They also added 59 gates on enable paths that the gate's
early clock times tightly, which took 977 setup repair cells (c02: 170) and
more hold buffers on the enables.

Cell area by origin (um2, ``make added-cells`` classes):

==========================  ============  ============  ============
Origin                        Revision B           c02           c03
==========================  ============  ============  ============
Synthesized flops                291,033       290,854       290,848
Synthesized logic                152,899       158,023       144,145
Spare clusters and gates          41,782        42,236        42,236
Clock trees                       27,680        20,174        21,967
Hold buffers                      14,154         5,882        10,364
Design repair buffers             10,025        13,619         8,880
Tie cells                          7,192         7,207         3,934
scan_en tree                       6,907         6,916         7,004
Setup repair                       5,955         1,183         6,617
Port buffers                       3,143         3,453         3,228
Core reset trees                   2,299         2,299         2,529
Total                            563,075       551,846       541,751
==========================  ============  ============  ============
