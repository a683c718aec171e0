g06: release 1.1
================

Run g06 is the release run of release 1.1. On a clean checkout of commit
25e5d8d beside the locked limits, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the 120 MHz base from the RTL, ran the ECO on
it, built the 150 MHz grade, ran the sign-off command on the three
configurations side by side with the release bars, and then every project
check of the three layouts and every bad input of those checks. It took
19 minutes 39 seconds and ended ``signoff: failed: none``.

::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check of each configuration compared its figures with
``runs/signoff.csv``: the base's and the ECO's rows from release 1.0, the
grade's from run g05.

Release 1.0's layouts
---------------------

The base's and the ECO's final DEFs of this run equal, byte for byte, those
that a clean checkout of release 1.0's commit 58973e8 builds with ``make gds
eco`` (built for this comparison in a folder of its own). The grade's equals
round f03's and run g05's.

=========  ================================  ================================
Layout     g06 final DEF (MD5)               Reference (MD5)
=========  ================================  ================================
vce        de4f715ad7eefca962140605c5f8d5db  de4f715ad7eefca962140605c5f8d5db
vce_eco    8cf3579d8cfffd59a0efdd50d1d65166  8cf3579d8cfffd59a0efdd50d1d65166
vce_150    510e812fbf96fc58b57dc579f0a0df41  510e812fbf96fc58b57dc579f0a0df41
=========  ================================  ================================

The base's and the ECO's sign-off figures stay within the record, as the
record check shows, and equal those of run g04 where the two runs report the
same figure (setup +1.227 and +1.234 ns, hold +0.054 and +0.056 ns, 70.0 and
70.1 mW).

Project checks
--------------

Every check of ``make signoff`` passed. For the grade, run as ``make
GRADE=150``: the proof of its final netlist against the RTL, the floorplan
and scan checks (63 of 63), its outline and all 427 pins against the base's
final layout and that check's bad input, clock insertion at each corner with
its own RC (slow 1.647 to 2.218 ns at the registers), TopMetal2, the hand-off
read-back, the port models against flat timing, scan shift through every
chain and the four-state simulation.

Figures of both grades
----------------------

``make grade-figures RUN=g06`` wrote ``doc/grade_figures.rst`` from this
run's reports and logs. The main ones:

===============================  =================  =================
Figure                           120 MHz base       150 MHz grade
===============================  =================  =================
Setup, func, slow / fast         +1.227 / +2.923    +0.217 / +2.083 ns
Setup, shift, slow               +1.631 ns          +4.668 ns
Hold, fast / slow                +0.054 / +0.219    +0.049 / +0.197 ns
SRAM lead, slow                  0.535 to 0.650 ns  0.767 to 1.360 ns
SRAM lead, fast                  0.211 to 0.264 ns  0.322 to 0.568 ns
read_data lead over the SRAM,    0.544 to 0.653 ns  0.979 to 1.364 ns
slow
clk_core insertion, slow         1.624 to 1.774 ns  1.647 to 2.218 ns
clk_core register skew, slow     0.150 ns           0.571 ns
Hold buffers                     1,149              709
Placed cells                     27,054             26,932
Cell area, utilization           515,990 um2,       515,308 um2,
                                 56.19%             56.16%
Power on the workload            70.0 mW            87.3 mW
Energy of the workload run       24,613 nJ          24,545 nJ
Static IR drop, VDD / VSS        0.042% / 0.061%    0.060% / 0.155%
===============================  =================  =================

The grade's SRAM reads have +0.218 to +0.548 ns at the slow corner, its
A_DIN paths +0.40 ns at the worst, and the two-cycle loop through each SRAM
+1.55 to +1.77 ns (``make sram-report`` on this run's layout).

Not checked
-----------

- Sign-off's rtl check of all three configurations rests 127 of 16,169
  compare points, the normalizer's ``product_high`` and ``product_low``
  registers, on 20,000 random cycles. The project's proofs of the final
  netlists (``make equiv-final`` on the base and the grade, ``make
  equiv-eco``) pair no registers and prove the outputs and SRAM pins only, as
  run g04's record sets out.
- The SRAM's shortest cycle is not characterized, and 6.667 ns is 0.19 ns above
  its access time at the slow corner. A_BIST_EN has no timing arc.
- The kit's extra DRC rules were not run, as the sign-off command leaves them
  out of a release over 10,000 cells, and density was not checked.
- The scan_en trees are timed only by the flow, since sign-off holds scan_en
  constant.
