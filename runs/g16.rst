g16: record run of the mended RTL
=================================

The RTL was mended at commit 0ca53d7 for three faults of the BIST hand-over
and one of the AHB-Lite slave (the first stage of bist_en aborting a period
that had closed one edge before, a sweep started beside a beat's updates when
bist_en fell before bist_ready, a release of one to three cycles that skipped
the sweep, and the slave's five registers sampling the core's falling reset
state on their own). Every configuration was then laid out again from it.

The record run built the eight configurations on a clean clone of commit
f18cfac beside the locked limits, with an empty build folder, in four makes
side by side (``make gds eco``, ``make gds-150 gds-s``, ``make gds-b change``,
``make gds-c gds-w``), and started ``make signoff SIGNOFF_FLAGS=--record``.
A command given by hand to stop another run stopped this run's vce_w sign-off
as well, and with it the loop of the sign-off target after vce, vce_eco and
vce_150 had started. The other five were run by hand with the same command
line (``signoff run signoff/NAME.toml --out build/signoff/NAME --record``),
vce_w twice, because the kernel stopped its first run for lack of memory
with six sign-off runs on the machine. The target's own checks ran after its
loop. The final DEFs equal those of the same flow run earlier on the working
copy, byte for byte.

=========  ========  ============  =========  =========  =========  ===========  =======  ============
Name       DEF MD5   Verdict       Setup      Hold fast  Hold slow  Cell area    Power    Mutants
=========  ========  ============  =========  =========  =========  ===========  =======  ============
vce        603fccc3  SIGNOFF PASS  +1.162 ns  +0.052 ns  +0.203 ns  518,093 um2  70.3 mW  28/30, 20/20
vce_eco    cc6b7e0b  SIGNOFF PASS  +1.125 ns  +0.061 ns  +0.237 ns  519,341 um2  70.3 mW  28/30, 20/20
vce_150    6a0a8702  SIGNOFF PASS  +0.110 ns  +0.061 ns  +0.211 ns  517,685 um2  87.8 mW  28/30, 20/20
vce_b      88d37a67  SIGNOFF PASS  +1.328 ns  +0.053 ns  +0.230 ns  561,031 um2  72.6 mW  28/30, 20/20
vce_b_eco  354d7cff  SIGNOFF FAIL  +1.328 ns  +0.053 ns  +0.230 ns  561,031 um2  72.6 mW  28/30, 20/20
vce_s      78f6e30b  SIGNOFF PASS  +1.437 ns  +0.050 ns  +0.202 ns  547,179 um2  71.6 mW  29/30, 20/20
vce_c      310dc64e  SIGNOFF PASS  +0.599 ns  +0.063 ns  +0.244 ns  538,432 um2  64.5 mW  29/30, 20/20
vce_w      d810e5cd  SIGNOFF FAIL  +0.422 ns  +0.053 ns  +0.220 ns  654,167 um2  81.6 mW  29/30, 20/20
=========  ========  ============  =========  =========  =========  ===========  =======  ============

Setup is the worst of every check kind at the slow corner. The draws leave
mutant 21 (revision C and vce_w: 22), which only a four-state simulation
catches, and on the base, its ECO, the grade, revision B and the change also
mutant 31, which sign-off's analysis set aside on vce_s and left undecided
under the load of this run elsewhere.

What failed
-----------

vce_b_eco's LVS reported one short::

    FAIL  lvs          9 of 10 items passed, 875 s
            fail shorts: 1 shorts: u_regs._1559_ [spare70_o21ai_1_0/A1 (1468.08, 848.61)] with u_regs._1564_ [spare70_o21ai_1_0/A2 (1468.08, 848.61)]

The change's router ended with no violation, and the two nets' shapes are
apart on every layer of the GDS (closest 0.20 um on Metal1, traced from each
net's DEF wires through Metal1 to Metal5 and the cuts). The extractor's own
node for the first net holds exactly the perimeters of both nets' Metal2,
Metal3 and Metal4, so it joined them without any further shape. At the A1 and
A2 pins of u_regs._3563_, the gate that the spare copies, their Via1 cuts
stand side by side 0.22 um apart, which is the minimum spacing. A layout of
two cuts on two nets, extracted with the same command and kit files, gives one
node at 0.22 um and two nodes at 0.30 um, so the extractor reads two cuts at
that spacing as one contact. The item stands in ``tb/pending`` with a reason
that starts with 'tool:', and ``make check-change-separation`` (commit
f4d2a05) traces the two nets in the layout instead.

vce_w's IR check stopped before it computed VDD::

    ERROR ir           1 of 2 items passed, 875 s
            error drop/VDD: power.sources: ['TopMetal1', 1975.2, 37.8] lies on no wire of VDD

Synthesis gave vce_w 22,768 cells (22,200 before), and the floorplan, which
sizes the die from them, came out at 3,301.92 x 1,538.46 um (2.146:1) in place
of 3,307.68 x 1,530.90 um. Bank 4's VDD! stubs then lay under a core strap, so
the extra VDD strap at 1,975.2 um was not built, while the committed feed
points still had it. Commit 36b8296 wrote ``signoff/vce_w.power.toml`` again
with ``scripts/power_sources.py`` from this final DEF (the base's and vce_s's
files came out unchanged), and ``signoff run signoff/vce_w.toml --only ir``
then passed, 0.056% on VDD and 0.072% on VSS.

The project's checks ended ``signoff: failed: check-port-models-base
check-port-models-eco check-eco-freeze-bad check-port-models-bad``:

- The hand-off models of the base and the ECO revision were 13 to 22 ps late
  on every clk_core arc against the layout, at each corner, beside a tolerance
  of 10 ps; hclk's arcs were within 7 ps::

      clock to output, max      65      2.659 ns     2.680 ns    -21.5 ps at est_data[10]         10 ps  FAIL
      clock to output, max      35      2.521 ns     2.527 ns     -7.2 ps at ahb_rdata[20]        10 ps  pass

  The model sees a clock port's net as one pin capacitance. The tree builder
  had put the base's clk_core root buffer about 200 um from its pin, and the
  wire to it, which the model leaves out, takes about 20 ps at the slow
  corner. vce_s and revision C already moved their roots to within 50 um of
  the pins, and the other layouts did not. Commit 2a9d641 sets that reach in
  the common settings, so that the base, the ECO, the grade and revision B
  follow, and the runs of g17 laid those five out again.
- The ECO freeze check's bad input walks from the first flop of the base to
  the first buffer of its tree and resizes that buffer up. In this layout the
  first flop is an hclk flop whose buffer is already an sg13g2_buf_16, so the
  fault could not be planted. The same commit lets it resize a largest buffer
  down.
- The port models' bad input looks for one line per broken copy. With the
  base's models off by 20 ps everywhere, the check failed its copy with a
  slower est_valid too (65.6 ps at est_valid), but the line for est_valid was
  not among the lines that it prints.

The other project checks passed, among them equivalence of each final
netlist, scan shift through every chain, four-state, floorplans, spares,
insertion delay, TopMetal2, the hand-off read-back and the change's checks.
