g13: release run of release 1.4
===============================

The release run built the seven configurations on a clean checkout of commit
fe4cf54 beside the locked limits, with an empty build folder, in four makes
side by side (``make gds eco``, ``make gds-150``, ``make gds-b change``,
``make gds-s gds-c``), and then ran ``make signoff SIGNOFF_FLAGS=--release``
in the same checkout, which found every layout up to date, ran the sign-off
command on the seven configurations with the release bars, four at a time,
and then the project's 90 own checks and bad inputs. The sign-off target took
51.5 minutes and ended ``signoff: failed: none``::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_s: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every final DEF is byte for byte the one before it: the six released ones
equal release 1.3's, and vce_c's equals round c04's and run g12's.

=============  ================================  ==========================
Configuration  Final DEF MD5                     Same as
=============  ================================  ==========================
vce            de4f715ad7eefca962140605c5f8d5db  release 1.3 (g11)
vce_eco        8cf3579d8cfffd59a0efdd50d1d65166  release 1.3 (g11)
vce_150        510e812fbf96fc58b57dc579f0a0df41  release 1.3 (g11)
vce_b          a532263a2d441413d49f70fb24bc02c5  release 1.3 (g11)
vce_b_eco      ed24f75e473848cb0c89ad26d2a5bcb3  release 1.3 (g11)
vce_s          becebc5bf1eacb36c14631f04fff179c  release 1.3 (g11)
vce_c          6f742fb6ccf674433f55a6e187e6578a  c04, g12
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
vce_c          +0.613 ns    +0.059 ns     +0.226 ns     +4.351 ns    539,831 um2   64.3 mW
=============  ===========  ============  ============  ===========  ============  ========

vce_c meets its two goals, 64.272 mW of workload power against 70.0 mW and
539,831 um2 of standard cells against 545,000 um2. The static drop peaks at
0.06% (base, VSS), 0.15% (150 MHz grade, VSS), 0.05% (vce_s) and 0.04%
(vce_c), against the limit of 3%.

The project's own checks followed: those of the six released layouts, as in
run g11, and revision C's equivalence of its final netlist, the proof of its
patched RTL against the frozen RTL and its bad input, floorplan, clock
insertion, TopMetal2, hand-off read-back, port models (within 6.0 ps), scan
shift, four-state, spares and their bad input, the spare clocking check and
its bad input, the spare timing with the enables high at both corners, and
the power breakdown of its sign-off power run with that script's bad input.
Every port model of the seven layouts is within 10 ps of the DEF-extracted
timing (worst 8.5 ps, revision B and its change).
