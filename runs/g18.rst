g18: release run of release 1.6
===============================

The release run built the eight configurations on a clean clone of commit
159845e beside the locked limits, with an empty build folder, in four makes
side by side (``make gds eco``, ``make gds-150 gds-s``, ``make gds-b change``,
``make gds-c gds-w``), and then ran ``make signoff SIGNOFF_FLAGS=--release``,
which found every stage up to date, ran the sign-off command on the eight
with the release bars, four at a time and vce_w first, and then the project's
106 own checks and bad inputs. The layouts took 3 minutes, the sign-off runs
40 and the checks 31 more. The sign-off command passed all eight::

    SIGNOFF PASS vce_w: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_s: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks ended ``signoff: failed: check-port-models-base
check-port-models-eco``, the two misses that ``tb/pending`` lists: the hand-off
models of the base and the ECO revision differ from the layout at scan_in[3]
in shift mode by 41.3 ps at slow, 34.0 ps at typical and 24.4 to 24.5 ps at
fast, against 20 ps. Every other check and every bad input passed.

Every final DEF is byte for byte the record run's.

=========  ================================  =======  =========  =========  =========  =========  =======  ============
Name       Final DEF MD5                     Same as  Setup      Hold fast  Hold slow  Shift      Power    Mutants
=========  ================================  =======  =========  =========  =========  =========  =======  ============
vce        277dc20f3560c08c372643b5dc6f22cd  g17      +1.292 ns  +0.043 ns  +0.204 ns  +2.547 ns  70.3 mW  28/30, 20/20
vce_eco    2a378e8b5388ffd93b4b4d0e2b48e4ee  g17      +1.026 ns  +0.053 ns  +0.225 ns  +2.547 ns  70.3 mW  28/30, 20/20
vce_150    80abdde17ef263f8ac37777cd18dff52  g17      +0.122 ns  +0.049 ns  +0.160 ns  +4.450 ns  87.8 mW  28/30, 20/20
vce_b      bc9b75bdff2c06611d66f2678e4a688d  g17      +1.240 ns  +0.041 ns  +0.188 ns  +3.809 ns  72.6 mW  28/30, 20/20
vce_b_eco  8de3d25f3640bd592c06276bf358abcc  g17      +1.240 ns  +0.041 ns  +0.188 ns  +3.807 ns  72.6 mW  29/30, 20/20
vce_s      78f6e30b56131e535e1899b65305c5a3  g16      +1.437 ns  +0.050 ns  +0.202 ns  +3.793 ns  71.6 mW  28/30, 20/20
vce_c      310dc64e36b780d0aa111133a63c19ed  g16      +0.599 ns  +0.063 ns  +0.244 ns  +4.920 ns  64.5 mW  29/30, 20/20
vce_w      d810e5cd7e02498256c27ce50250029b  g16      +0.422 ns  +0.053 ns  +0.220 ns  +4.442 ns  81.6 mW  29/30, 20/20
=========  ================================  =======  =========  =========  =========  =========  =======  ============

The sign-off figures equal those of runs g16 and g17 but the mutant draws.
Mutant 31 survived on the base, the ECO, the grade, revision B and vce_s, and
sign-off's analysis set it aside on the change, so the draws are 28 or 29 of
30; every draw catches 20 of 20 in control logic. At the release bars the DRC
leaves out the kit's extra rules on these sizes; the record runs g16 and g17
ran them on every configuration but the change. Static drop peaks at 0.144%
(base and ECO, VSS), against the limit of 3%. Clock insertion at slow reaches
1.918 ns on the base, 2.213 ns on the grade, 1.877 ns on revision B and its
change, and, from run g16, 2.063 ns on vce_s, 2.485 ns on vce_c and
2.563 ns on vce_w, against 2.7 ns. The ECO changed 745 instances (232 logic
cells, 513 fillers) against at most 1,500.
