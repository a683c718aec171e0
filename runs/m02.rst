m02: the QMAP change on round k04
=================================

Round m02 ran ``make change`` on round k04, with the same patch and the same
choice of spares as m01 (``build/vce_b04_eco``; ``make change`` from commit
9d0575b rebuilds the same final DEF, MD5 ed24f75e473848cb0c89ad26d2a5bcb3).
``signoff run signoff/vce_b_eco.toml`` passed 30 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for vce_b_eco yet::

    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL vce_b_eco (not signed off): 30 passed; failed: record

============================================  ==========================================
Item                                          m02
============================================  ==========================================
Spares used                                   43: 17 nand2, 16 xnor2, 3 buf_4, 3 o21ai,
                                              2 inverters, an a21oi and a scan flop
Nets edited (sign-off's nets_rerouted)        114, of them 30 ties and 10 that keep
                                              their Via4 and Metal5 wires
Cells added, removed, resized, moved          0, 0, 0, 0
Masks changed                                 Metal1 to Metal4, Via1 to Via3; Via4 and
                                              above unchanged (frozen layers)
Setup, func, slow (revision B)                +1.164 ns (+1.165)
Hold, fast (revision B)                       +0.046 ns (+0.047)
Router and antenna violations                 0, 0
Power on the workload                         72.70 mW
============================================  ==========================================

The change's own checks passed: ``make change-equiv`` (equivalent to the
patched RTL with scan_en at 0), the released runs but ahb on its netlist
(11 runs in 47 s) and the ahb run failing at the WINDOW read-back, scan shift
and four-state on its netlist, the clock insertion check, TopMetal2 and the
hand-off read-back. The worst setup path is the normalizer's, as in revision
B.

The change's own paths
----------------------

``make change-paths`` times the registers that the change touches on its
final layout, one corner a session with that corner's SPEF (extracted from
the final DEF): the spare flop that holds qmap (``spare82_sdfrbpq_1_0``) and
the sixteen changed quadrant registers ``u_pilot.quadrants[31][0]`` to
``[31][30]`` (even bits). It was run on this layout (final DEF MD5
ed24f75e...) at commit 4030a1a and later:

==============================  =================  ==========================================
Paths                           Setup, slow (ns)   Hold, fast (ns)
==============================  =================  ==========================================
Into qmap                       +3.354             +0.574
From qmap                       +5.049             +0.300 (to the next scan flop's SCD)
Into the quadrant registers     +5.049             +0.295
From the quadrant registers     +5.510             +0.183 (to the next scan flop's SCD)
==============================  =================  ==========================================

The worst setup path into qmap starts at the bridge's held address
(``u_ahb.bridge_address[8]``), which decodes the WINDOW write. The worst path
into a quadrant register comes from qmap itself, through two spare buf_4, a
nand2 and an xnor2, to ``u_pilot.quadrants[31][30]``. Every one of them has
more slack than the layout's worst paths (setup +1.164 ns, hold +0.046 ns).

The clock insertion check reads 1.739 ns of mean register insertion at the
slow corner on the change against 1.654 ns on revision B, with every clock
net's capacitance within 1%. The change's SPEF is extracted from its DEF, as
sign-off extracts it, and revision B's from the router's database, which
gives vias and wires less resistance (``doc/integration.rst``).
