m01: the QMAP change on round k03
=================================

The first round of the metal-only change ran ``make change`` on round k03.
The patch script compared the patched RTL's netlist with revision B's,
walked the cones of the 17 changed registers and the new qmap register back
to revision B's nets and cut 42 nets. Synthesis mapped the patch onto 41
spare-kind gates: 17 nand2, 16 xnor2, 3 buf_4, 3 o21ai, an a21oi and an
inverter. One cut was the inverse of a revision B net and took a spare
inverter, and qmap took the spare flop ``spare82_sdfrbpq_1_0``.

The first attempt stopped when a cut (``u_pilot.lfsr[11][1]``) had only a
net with a Metal5 wire, and nine of the 32 LFSR nets that the change needs
have one. Routing such a net again would change Metal5. The routing stage
now keeps an edited net's Via4 vias and Metal5 wires and gives each kept
Via4 a landing pin on its Metal4 pad for the router. The round then edited
114 nets, 30 of them ties and 10 with kept wires above Metal4, and routed
them on Metal2 to Metal4 with every other net held::

    change: 43 spares used, 114 nets edited
    change route: 20 landing pins on kept Via4
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off on m01 passed slack (42 of 42), electrical, corners and antenna,
and its frozen check stopped on the tie names of k03. Round m02 repeats the
change on k04.
