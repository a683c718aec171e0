g11: release run of release 1.3
===============================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ebfbbd3 beside the locked limits, with an empty build
folder. It rebuilt the base, the ECO revision, the 150 MHz grade, revision B,
the metal-only change and the derivative vce_s from the RTL and the patched
RTL, ran the sign-off command on the six configurations with the release
bars, four at a time, and then the project's own checks and bad inputs. It
started at 03:41 and ended ``signoff: failed: none``::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_s: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every final DEF is byte for byte the one before it: the five released ones
equal release 1.2's, and vce_s's equals round d02's and run g09's.

=============  ================================  ==========================
Configuration  Final DEF MD5                     Same as
=============  ================================  ==========================
vce            de4f715ad7eefca962140605c5f8d5db  release 1.2 (g08)
vce_eco        8cf3579d8cfffd59a0efdd50d1d65166  release 1.2 (g08)
vce_150        510e812fbf96fc58b57dc579f0a0df41  release 1.2 (g08)
vce_b          a532263a2d441413d49f70fb24bc02c5  release 1.2 (g08)
vce_b_eco      ed24f75e473848cb0c89ad26d2a5bcb3  release 1.2 (g08)
vce_s          becebc5bf1eacb36c14631f04fff179c  d02, g09
=============  ================================  ==========================

=============  ===========  ============  ============  ===========  ============  ========
Configuration  Setup, slow  Hold, fast    Hold, slow    Shift setup  Cell area     Power
=============  ===========  ============  ============  ===========  ============  ========
vce            +1.227 ns    +0.054 ns     +0.219 ns     +1.631 ns    515,990 um2   70.0 mW
vce_eco        +1.234 ns    +0.056 ns     +0.225 ns     +1.630 ns    517,187 um2   70.1 mW
vce_150        +0.217 ns    +0.049 ns     +0.197 ns     +4.668 ns    515,308 um2   87.3 mW
vce_b          +1.165 ns    +0.047 ns     +0.180 ns     +3.940 ns    563,075 um2   72.7 mW
vce_b_eco      +1.164 ns    +0.046 ns     +0.177 ns     +3.941 ns    563,075 um2   72.7 mW
vce_s          +1.183 ns    +0.053 ns     +0.185 ns     +3.779 ns    550,024 um2   71.8 mW
=============  ===========  ============  ============  ===========  ============  ========

The static drop peaks at 0.06% (base, VSS), 0.15% (150 MHz grade, VSS) and
0.05% (vce_s, VDD), against the limit of 3%.

The project's own checks followed: those of the five released layouts, with
the hand-off check's new comparison against the DEF-extracted timing (every
clock-to-output within 10 ps) and its bad input built from the old
extraction, and vce_s's floorplan, pin order, spares, clock insertion,
TopMetal2, equivalence, scan shift, four-state, hand-off read-back and port
model checks with their bad inputs.
