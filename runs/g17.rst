g17: record run of the layouts with their clock roots at the pins
=================================================================

Commit 2a9d641 brought every layout's clock root buffers to within 50 um of
their pins, which vce_s and revision C already did, so that the hand-off
models of the base and the ECO revision include the clock's way in (record of
run g16). The record run built the eight configurations on a clean clone of
that commit with an empty build folder, in four makes side by side. The final
DEFs of vce_s, vce_c and vce_w came out byte for byte those of run g16, whose
records stand for them. The other five were laid out again, and the tree
builder's root buffers moved to their pins from 655.8 um (base, clk_core),
184.3 um (base, hclk), 69.4 um and 139.4 um (grade and revision B, clk_core)
and 178.2 um (revision B, hclk).

``signoff run signoff/NAME.toml --record`` ran on vce, vce_eco, vce_150 and
vce_b, four side by side. On vce_b_eco, to save the hour of its DRC with the
kit's extra rules, it ran the checks that give the recorded figures and LVS
(``--only lock,design,bench,size,placement,routing,power,slack,corners,
constrained,exceptions,goals,lvs``), which is not a sign-off; the release run
signs it off.

=========  ========  ============  =========  =========  =========  ===========  =======  ============
Name       DEF MD5   Verdict       Setup      Hold fast  Hold slow  Cell area    Power    Mutants
=========  ========  ============  =========  =========  =========  ===========  =======  ============
vce        277dc20f  SIGNOFF PASS  +1.292 ns  +0.043 ns  +0.204 ns  517,839 um2  70.3 mW  28/30, 20/20
vce_eco    2a378e8b  SIGNOFF PASS  +1.026 ns  +0.053 ns  +0.225 ns  519,064 um2  70.3 mW  29/30, 20/20
vce_150    80abdde1  SIGNOFF PASS  +0.122 ns  +0.049 ns  +0.160 ns  517,799 um2  87.8 mW  29/30, 20/20
vce_b      bc9b75bd  SIGNOFF PASS  +1.240 ns  +0.041 ns  +0.188 ns  561,368 um2  72.6 mW  29/30, 20/20
vce_b_eco  8de3d25f  partial       +1.240 ns  +0.041 ns  +0.188 ns  561,368 um2  72.6 mW  not run
=========  ========  ============  =========  =========  =========  ===========  =======  ============

The change's LVS passed (10 of 10 items), so the short that the extractor
made in run g16 of two Via1 cuts at minimum spacing does not occur in this
layout, and its row left ``tb/pending`` (commit 016c0fd). The 150 MHz grade's
setup slack is +0.122 ns, a read of an SRAM, against +0.110 ns in run g16.

Run by hand on these layouts, the hand-off models of the base and the ECO
revision are within tolerance on every port but scan_in[3] in shift mode::

    input setup                8     -0.231 ns    -0.234 ns    -41.3 ps at scan_in[3]           20 ps  FAIL
    input hold                 8      0.840 ns     0.844 ns    +40.8 ps at scan_in[3]           20 ps  FAIL

Timing repair put that port's only buffer beside bank 5, where chain 3 begins
on u_bank5.read_data[55], so the port net runs 1,777.5 um from the west pin.
The model holds the net as a pin capacitance of 0.203 pF and leaves out the
wire's resistance. The miss stands in ``tb/pending``. The freeze check's and
the port models' bad inputs passed.

``runs/signoff.csv`` holds these five configurations' figures from this run
and the other three from run g16.
