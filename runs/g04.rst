g04: release 1.0, sign-off of both revisions
============================================

Run g04 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 58973e8 in a folder beside the locked limits, with an empty build folder
and an empty HOME. It rebuilt the base from the frozen RTL to GDS, ran the ECO
on that base, ran the sign-off command with the release bars on both
configurations side by side, and then the project's own checks of both
revisions and their bad inputs. The whole run took 17.5 minutes.

A first attempt with ``--release --record`` stopped at once, because a release
run compares its figures with the record and may not write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO's figures were then recorded in a run of their own on round e05's
layout (commit a23b01a put them in ``runs/signoff.csv``), and the release run
was started again on the next commit.

Verdict
-------

::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_eco_pins: 9 checks, 0 failed
    check_eco_freeze: 8 checks, 0 failed
    check_eco_count: pass changed_instances: 726 added, resized or moved against at most 1500 (logic cells, antenna diodes and filler cells)
    equiv: PASS, build/vce_eco/final/vce.v is equivalent to the RTL
    check_port_models: every port path of the models agrees with the layout
    signoff: failed: none

The own checks that passed are check-floorplan (63 checks), check-clock-latency,
check-tm2, check-handoff and check-port-models of both revisions, scan-shift
and four-state on both final netlists, equiv-eco and the four ECO checks, and
the bad inputs of the clock insertion, TopMetal2, ECO pin, freeze and count
and port model checks, each of which failed its planted fault.

Figures
-------

=================================  ==================  ==================
Figure                             Base                ECO
=================================  ==================  ==================
Worst slack, func slow (ns)        +1.227 (recovery)   +1.234 (recovery)
Setup, func slow (ns)              +1.316              +1.299 (est_ready)
Output setup, func slow (ns)       +1.278 (bist_dout)  +1.256 (est_data)
Worst slack, func fast (ns)        +2.923              +2.925
Worst slack, shift slow (ns)       +1.631              +1.630
Hold, fast / slow (ns)             +0.054/+0.219       +0.056/+0.225
Placed cells, without fill         27,054              27,219
Cell area (um2)                    515,990             517,187
Wire length (mm)                   2,474.4             2,568.0
Power on the workload (mW)         70.0                70.1
Static IR drop, VDD / VSS          0.042%/0.061%       0.042%/0.061%
clk_core insertion, slow (ns)      1.066 to 1.774      1.066 to 1.774
clk_core skew (ns)                 0.170               0.170
Cells added, moved (frozen)        none                165, 66
Nets rerouted (frozen)             none                348
DRC markers, LVS                   0, clean            0, clean
Coverage, mutants                  100%/100%, 28/30    100%/100%, 28/30
                                   and 19/20           and 19/20
=================================  ==================  ==================

The base's layout equals run g03's, and the ECO's that of round e05. The
largest difference between the Liberty models and flat timing of the layout
was 4.0 ps (BIST, typical corner) on both revisions.

The base's 1,149 hold buffers were followed from each buffer through the
chain to its load, on the final DEF of the same layout in the working build:
714 end on SRAM inputs (444 on A_DIN, 80 on A_ADDR, 190 on the BIST inputs),
181 on flop D and SCD pins, and 254 behind other gates and buffers.

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, and the DRC deck did not check
density. Sign-off holds scan_en constant in both modes. The lock check
compared the project with the locked limits in this run.

The rtl check of the sign-off command passed on both configurations with a
note that 127 of its points were compared with the RTL in random simulation
alone::

    note: not a full proof: 127 of 16169 compare points rest on 20000 random cycles (u_normalizer.product_high[0][10], u_normalizer.product_high[0][11], u_normalizer.product_high[0][12] and 124 more)

The points are the next states of the normalizer's product registers, which
hold the outputs of its 16 x 8 multipliers. This run kept only the log, which
names three of them. An earlier sign-off run of the base on the same final DEF
and synthesized netlist lists all 127 as undecided. For the ECO's netlist only
the count and the first three names are known.

===================================  ===========  =====
Registers                            Bits         Count
===================================  ===========  =====
``product_high[0]``                  6 to 21      16
``product_high[1]`` to ``[3]``       6 to 22      51
``product_low[0]`` to ``[3]``        8 to 22      60
===================================  ===========  =====

No proof of the project compares these registers' next states with the RTL,
so the 127 points are not proved one by one for either final netlist. Every
proof of the project runs the equivalence checker with no register paired with
the RTL's. The proofs of the placed and final netlists compare the 166 outputs
other than scan_out and the 2,272 input pins of the eight SRAMs, which are
taken as boxes, for every input sequence with scan_en held at 0, from whichever
power-up of the RTL matches the netlist's. ``make equiv-synth`` compares all
174 outputs of the netlist before scan insertion. Glitches on clocks and
resets are not looked for. Such a proof covers whatever these registers pass
on to the egress beats, but it is not the register-by-register comparison that the
rtl check makes.

For the ECO's final netlist, ``make equiv-eco`` passed in this run and again
afterwards on the same netlist, in 7 s of its 3,600 s budget, with one cell let
off (the antenna diode on scan_mode, which only loads its net). No proof of the
project ran on the base's final netlist in this run. ``make equiv-synth`` and
``make equiv-place``, which were not part of this run and passed when run
afterwards, prove the synthesized and the placed netlist. The link to the final
netlist is sign-off's equiv check. In the earlier run on the same
DEF that check proved all 4,577 registers' next states, the 166 outputs and
the 2,272 SRAM inputs equal to the synthesized netlist, with scan_en and
scan_mode at 0. With ``make equiv-synth`` this reaches the RTL at the outputs
and SRAM pins, and again not register by register.

``make equiv-final`` was added after the run. It runs the same proof on the
base's final netlist, passed on this layout with the same result as the ECO's
proof (``tools/logs/final_equiv.txt``), and is now one of the base's checks in
``make signoff``. A trial with every register paired one to one ended with no
answer (exit 2), because synthesis keeps no register for bits 0 to 7 of each
product_low, which reach no output, so the registers of the two sides do not
pair. The Checks section of the VCE ECO revision counts sign-off's rtl check
for the ECO's logic, and for these 127 points that check rests on random
cycles.
