f01: first layout of the 150 MHz grade
======================================

Round f01 built the grade through global routing (``make GRADE=150
global-route``) with the settings of the plan (VCE 150 MHz speed grade, section The released
base at 6.667 ns): synthesis at 6.667 ns with the SRAM lead
given as a clock latency of -0.9 ns on the SRAM clock pins, the base's core
size, an SRAM clock lead of 0.9 ns asked at the clock stage, and a built core
reset tree. It ran the flow scripts of commit 89b0b76 with one addition that
commit 21c3fd8 carries: placement sees the lead as an SRAM clock latency before
the tree, as the plan's review asked (case G7 in the design review).

Synthesis gave 21,589 cells (1,168 buffers), 0.3% more area than at 8.333 ns.
Global routing left 2 tracks of overflow on 2 gcell edges.

Paths that decided it
---------------------

At global route, on placement estimates at the slow corner, only the SRAM
reads failed (500 endpoints, worst -0.202 ns, total -73.3 ns). Every other
class of run f00 met with at least +0.18 ns: the normalizer's products, the
pair 3 select, the core reset's recovery and the SRAM data inputs.

::

    grade: f01_gr slow max endpoints below 0.200 ns: 513, failing: 500
    class {SRAM read to u_bank4}   endpoints 64  failing 64  worst -0.202 ns
    ...
    class {SRAM read to u_bank5}   endpoints 64  failing 52  worst -0.009 ns
    class {register u_normalizer product_low}  endpoints 1  failing 0  worst 0.182 ns

Diagnosis
---------

The lead came out at 0.54 to 0.74 ns, not 0.9 ns::

    clock: u_bank4 slow registers 1.562 ns, SRAM 1.026 ns, lead 0.536 ns
    clock: u_bank5 slow registers 1.570 ns, SRAM 0.832 ns, lead 0.739 ns

The clock stage hangs each SRAM on the tree net whose arrival best fits the
target, within 400 um of the SRAM's clock pin. The earliest such nets arrive
at 0.83 to 0.87 ns, and a buffer adds about 0.13 ns, so no SRAM could be
clocked before about 0.96 ns while the bank registers see 1.55 ns. The nets
that arrive earlier (the root at 0.17 ns, the first levels at 0.39 to 0.65 ns)
stand 400 to 2,600 um away, since the clock port is on the west edge.

The two-cycle loop through the SRAM had room to spare, because synthesis now
builds the accumulate adders for the lead: the read slack plus the slack of
read_data to A_DIN was +1.5 to +1.9 ns at every bank, and A_DIN itself had
+0.93 to +1.36 ns (``make sram-report``).

Fix for f02
-----------

The reads get their time from the capture side. After the SRAMs are hung, the
clock stage puts buffers ahead of each bank's capture gate, which clocks only
the read_data registers, one at a time until the read_data registers' mean
clock arrival leads the SRAM's by 0.9 ns. The A_DIN paths that start at other
registers keep the SRAM lead that the tree gives. Synthesis gets 1.2 ns of
lead (0.9 ns plus the 5% late derate of a 6 ns path, case G2), and every
driven core reset net of over 100 RESET_B pins gets its own tree, since
synthesis split the reset over two inverters (582 and 220 loads) and f01 built
a tree for the larger only.

Unchecked: f01 was judged on the flow's timer with placement estimates; it was
not routed or signed off.
