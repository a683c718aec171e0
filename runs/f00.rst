f00: the released base timed at 6.667 ns
=========================================

Run f00 timed the base revision's final layout of release 1.0 at the 150 MHz
grade's period, as the starting point of the grade's plan
(``doc/grade_150.rst``). ``make grade-plan-timing`` read
``build/vce/final/vce.odb`` with its SPEF of each RC corner and the grade's
functional constraints, one corner per run, and sorted every endpoint with
less than 0.5 ns of setup slack (slow) or 0.1 ns of hold slack (fast) into a
class by its two ends (``flow/grade_timing.tcl``). The layout was rebuilt with the
grade's changes to the flow scripts (commit 89b0b76) before the run, and its
final DEF was byte for byte the one that a clean checkout of the release
commit 58973e8 builds (MD5 de4f715ad7eefca962140605c5f8d5db).

Setup fails at the slow corner on 566 endpoints, worst -0.439 ns, total
-77.8 ns. Hold passes at the fast corner, worst +0.056 ns (AHB write data).

::

    grade: base_at_150 slow max endpoints below 0.500 ns: 987, failing: 566
    class {register u_normalizer product_high}   endpoints 25  failing 12  worst -0.439 ns
    class {register u_normalizer product_low}    endpoints 20  failing 10  worst -0.394 ns
    class {reset from u_core_reset ...}          endpoints 18  failing  9  worst -0.374 ns
    class {register u_pair3 data}                endpoints 16  failing  1  worst -0.301 ns
    class {SRAM input A_DIN}                     endpoints 372 failing 22  worst -0.217 ns
    class {SRAM read to u_bank2}                 endpoints 64  failing 64  worst -0.186 ns
    ... six more banks ...
    class {SRAM read to u_bank3}                 endpoints 64  failing 64  worst -0.100 ns
    class {register u_normalizer est_data}       endpoints 7   failing 0   worst  0.121 ns
    class {output bist_dout}                     endpoints 2   failing 0   worst  0.323 ns

The worst SRAM read shows the lead that the path really sees. The SRAM of bank
2 is clocked at 1.182 ns and the capturing ``read_data`` register at 1.572 ns,
behind its bank's capture gate, so the lead is 0.39 ns against the 0.52 ns
that the clock stage reported for the bank's register mean::

    1.182 ^ u_bank2.u_sram.u_macro/A_CLK
    7.949 ^ u_bank2.u_sram.u_macro/A_DOUT[45]   (6.767 with the 5% derate)
    8.239 ^ u_bank2.read_data[45]$_DFF_P_/CLK  (6.667 + 1.572)
   -0.328   library setup time
   -0.186   slack (VIOLATED)

The same run took the hold padding on the SRAM inputs at the fast corner
(``flow/grade_hold.tcl``). With the base's own lead, 1,216 of the 1,728 SRAM
input pins need padding to reach the flow's 0.15 ns target, 126.9 ns in all.
With a lead 0.13 ns longer at the fast corner, 464 pins would, 21.9 ns in all.

Unchecked: the run reads the flow's timer, not sign-off's, and the shift mode
was not timed, since its period does not change.
