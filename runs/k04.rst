k04: revision B signed off but for its record
=============================================

Round k04 is revision B as committed in 9d0575b, built in ``build/vce_b04``;
``make REVISION=B gds`` from that commit rebuilds the same final DEF (MD5
a532263a2d441413d49f70fb24bc02c5). ``signoff run signoff/vce_b.toml -D
build=build/vce_b04`` passed 29 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for vce_b yet::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL vce_b (not signed off): 29 passed; failed: record

=====================================  ==========================
Figure (sign-off, k04)                 Value
=====================================  ==========================
Setup, func, slow                      +1.165 ns (base +1.227)
Setup, shift, slow                     +3.940 ns
Hold, fast                             +0.047 ns (base +0.054)
Placed cells                           30,513 (3,078 spares)
Cell area                              563,075 um2
Utilization                            57.73% (base 56.19%)
Power on the workload                  72.69 mW (base 70.0)
Static IR drop                         0.043%
DRC, router, LVS                       0, 0, clean
=====================================  ==========================

The own checks of the base passed on it with ``REVISION=B``: equivalence of
the final netlist, floorplan, clock insertion (after the check left out the
spares' open outputs), TopMetal2, scan shift (4,805 scan flops, spare flops
included), four-state, the hand-off read-back and the port models (after the
same change), and ``check-spares``, whose bad input failed as it should. The
setup slack is 0.06 ns below the base's, and the worst paths are the
normalizer's multiplier paths, as in the base.
