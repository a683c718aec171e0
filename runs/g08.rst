g08: release run of release 1.2
===============================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit a40c431 beside the locked limits, with an empty build
folder. It rebuilt the base, the ECO revision, the 150 MHz grade, revision B
and the metal-only change from the RTL and the patched RTL, ran the sign-off
command on the five configurations side by side with the release bars, and
then the project's 60 own checks and bad inputs. It took 34 minutes
(01:03 to 01:37) and ended ``signoff: failed: none``::

    SIGNOFF PASS vce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vce_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vce_b_eco: 31 passed; not applicable: rebuilt, levels, faults

Every final DEF is byte for byte the one before it: those of vce, vce_eco and
vce_150 equal release 1.1's, and those of vce_b and vce_b_eco equal rounds k04
and m02 and run g07.

=============  ================================  ==========================
Configuration  Final DEF MD5                     Same as
=============  ================================  ==========================
vce            de4f715ad7eefca962140605c5f8d5db  release 1.1 (g06)
vce_eco        8cf3579d8cfffd59a0efdd50d1d65166  release 1.1 (g06)
vce_150        510e812fbf96fc58b57dc579f0a0df41  release 1.1 (g06)
vce_b          a532263a2d441413d49f70fb24bc02c5  k04, g07
vce_b_eco      ed24f75e473848cb0c89ad26d2a5bcb3  m02, g07
=============  ================================  ==========================

=============  ===========  ============  ============  ===========  ========  =======  =========
Configuration  Setup, slow  Hold, fast    Hold, slow    Shift setup  Cells     Util.    Power
=============  ===========  ============  ============  ===========  ========  =======  =========
vce            +1.227 ns    +0.054 ns     +0.219 ns     +1.631 ns    27,054    56.19%   70.0 mW
vce_eco        +1.234 ns    +0.056 ns     +0.225 ns     +1.630 ns    27,219    56.23%   70.1 mW
vce_150        +0.217 ns    +0.049 ns     +0.197 ns     +4.668 ns    26,932    56.16%   87.3 mW
vce_b          +1.165 ns    +0.047 ns     +0.180 ns     +3.940 ns    30,513    57.73%   72.7 mW
vce_b_eco      +1.164 ns    +0.046 ns     +0.177 ns     +3.941 ns    30,513    57.73%   72.7 mW
=============  ===========  ============  ============  ===========  ========  =======  =========

The change's frozen check found no change to base layers, placement, pins,
pin order, outline or clock tree, none on Via4, Metal5, TopVia1, TopMetal1,
TopVia2 or TopMetal2, and 114 rerouted nets. Revision B's own checks passed
with ``REVISION=B``, among them ``check-spares`` (every kind within 134 um of
every placed cell) and its bad input (every second cluster removed: a cell
271 um from its nearest a21oi). The change's checks passed: the register
comparison and its bad input, the quarter-turn table and its two bad inputs,
the proof against the patched RTL, the released runs but ahb on its netlist
and the ahb run failing, clock insertion (1.832 ns at the slow corner,
revision B 1.748 ns), scan shift, four-state, TopMetal2, hand-off read-back
and port models.

The run checked no Metal1 to Metal4 difference of the change's nets that were
not edited, beyond sign-off's count of 114 rerouted nets, which equals the
114 nets that the change script edited.
