VCE 150 MHz speed grade
=======================

The 150 MHz grade (configuration ``vce_150``) is a layout of the base's RTL
with clk_core at 6.667 ns at the slow corner (1.08 V, 125 C, 5% OCV). It keeps
the base revision's outline (2,491.20 x 1,251.18 um), every pin in its base
place, the supply feeds, hclk at 50 MHz, scan shift at 25 MHz, the port budgets
in ns and the layers. Its settings are read only with ``GRADE=150``, so they
leave the 120 MHz base and ECO layouts alone, and the ECO revision has no
150 MHz variant.

You build the grade with ``make GRADE=150`` and any stage target. It runs the
same flow scripts as the base, in ``build/vce_150``, with these differences:

==============================  ==========================  =========================================
Setting                         120 MHz base                150 MHz grade
==============================  ==========================  =========================================
Functional constraints          ``vce_func.sdc``            ``vce_150_func.sdc``, which takes it
                                                            with a period of 6.667 ns
Shift constraints               ``vce_shift.sdc``           ``vce_150_shift.sdc``, which takes it
Synthesis constraints           the functional ones         also ``vce_150_synth.sdc`` (SRAM lead)
Outline                         from 54% utilization        the base's core, 2,472.00 x 1,236.06 um
                                                            at (9.60, 7.56) um
SRAM clock lead, slow corner    0.5 ns                      0.9 ns, for the read_data registers
Lead before the tree            none                        an SRAM clock latency in placement
Core reset distribution         buffered by repair          built trees, fanout 8
Read capture clock              the bank's tree             up to 8 sg13g2_buf_2 ahead of the capture
                                                            gate, until the read_data lead is 0.9 ns
Input pin buffers               as buffer_ports left them   every input's first buffer within 50 um
Route repair                    nominal SPEF                each corner's SPEF, 30 ps setup margin
Design file for the bench       ``design.json``             ``design_150.json`` (period 6.667 ns)
==============================  ==========================  =========================================

The flow settings of the grade are in ``flow/grade_150.tcl``, which the flow
reads after its own settings. The rest of this document derives them.

The released base at 6.667 ns
-----------------------------

The plan starts from the release 1.0 base layout timed at the new period. Run
f00 read its final database and the SPEF of each RC corner with the grade's
functional constraints, one corner at a time (``make grade-plan-timing``,
``runs/f00.rst``). Setup fails on 566 endpoints, worst -0.439 ns and total
-77.8 ns, at the slow corner. Hold passes at the fast corner (+0.056 ns).

=======================================================  =======  ==========  =============
Class (slow corner, setup)                               Failing  Worst (ns)  Below +0.5 ns
=======================================================  =======  ==========  =============
Normalizer products (``product_high``, ``product_low``)  22       -0.439      45
Core reset recovery (``u_core_reset.second``)            9        -0.374      18
Pair 3 read-out data (``u_sequencer.pair_select``)       1        -0.301      16
SRAM data inputs (A_DIN)                                 22       -0.217      372
SRAM reads (A_DOUT to ``read_data``), eight banks        512      -0.186      512
Normalizer ``est_data``, ``scaled``; ``u_regs``          0        +0.121      21
BIST read data outputs (``bist_dout``)                   0        +0.323      2
=======================================================  =======  ==========  =============

The classes have four causes: the SRAM's access time against the new period,
logic that was synthesized and repaired for 8.333 ns, the core reset's
distribution, and one long select wire. Each is taken in turn below.

SRAM reads
----------

The SRAM's clock-to-output is 6.445 ns at the slow corner, 97% of the period
(6.767 ns with the 5% derate). The read data goes straight from A_DOUT to the
bank's ``read_data`` registers, so the only lever is the clock. Each SRAM is
already clocked from a tree net that arrives ahead of its bank's registers.
In the base this lead was asked as 0.5 ns and came out at 0.52 to 0.63 ns at
the slow corner, but the worst read paths saw only 0.39 ns once the registers'
own clock gate and branch were counted.

The read check at the slow corner is::

    slack = T + L - 1.05 * t_co - t_setup(flop) - u_setup + CRPR
          = 6.667 + L - 6.767 - 0.33 - 0.25 + 0.10 = L - 0.58 ns

so the lead that the read path sees must exceed 0.58 ns at every bank. That
lead is the one between the SRAM's clock and the read_data registers' own
clock under derate, which in the base was about 0.15 ns less than the bank's
mean lead. The grade asks 0.9 ns of the read_data registers' mean, which should
leave about +0.15 ns on the reads (case G1 of the design review).

The tree cannot always give that lead. The clock stage hangs each SRAM on the
tree net that best fits the target within 400 um of its clock pin, and near
the east SRAMs no net arrives early enough (round f01: 0.54 to 0.74 ns). The
clock stage then puts sg13g2_buf_2 buffers, one at a time, ahead of the bank's
capture gate, which clocks only the read_data registers, until their mean
arrival leads the SRAM's by 0.9 ns. The reads take the time from the capture
side, which the two-cycle loop below can spare, and the other SRAM inputs keep
the lead that the tree gives. ``scripts/sram_arcs.py`` prints the
SRAM's arcs from its Liberty (clock slew 0.04 ns, data slew 0.1 ns, A_DOUT
load 7 fF, the larger of rise and fall):

==========  =============  ===========  ==========
Pin         Arc            Slow (ns)    Fast (ns)
==========  =============  ===========  ==========
A_DOUT      clock to Q     6.445        2.367
A_DIN/A_BM  setup          -0.753       -0.189
A_DIN/A_BM  hold           0.977        0.339
A_ADDR      setup          -0.538       -0.130
A_ADDR      hold           0.791        0.288
A_MEN       setup          0.503        0.256
A_MEN       hold           0.322        0.126
A_WEN       setup          0.497        0.253
A_REN       setup          0.174        0.132
==========  =============  ===========  ==========

The BIST pins (A_BIST_*) have the same arcs as their functional twins, timed
to A_BIST_CLK, which hangs on the same buffer as A_CLK. A_BIST_EN has no
timing arc. It comes from one register and changes only while both memory
enables are held low, and no timing check covers it (case G4).

What the lead costs the SRAM inputs
-----------------------------------

A longer lead moves every SRAM input's setup check earlier by the same amount.
From the register's clock, a path into the SRAM has at the slow corner::

    T - L - t_setup(pin) - u_setup = 6.667 - 0.9 - t_setup(pin) - 0.25

which is 6.27 ns for A_DIN, 6.06 ns for A_ADDR, 5.34 ns for A_REN and 5.01 ns
for A_MEN and A_WEN, clock-to-Q included. The functional byte mask (A_BM) is
tied high with two lanes, so it has no timed path. Only A_DIN is long: it is
the accumulate adder (swap select, negation, a 17-bit add and saturation), 6.8 ns
in the base including two hold buffers. Synthesis sees ideal clocks, so it
builds that adder for the full period unless it is told of the lead.
``constraints/vce_150_synth.sdc`` gives the SRAM clock pins a latency in
synthesis only. Synthesis has no derate, so the latency is the lead plus
0.3 ns, the 5% late derate of a 6 ns path: -1.2 ns. In trial synthesis the
A_DIN paths were estimated at 7.16 ns without the file, 6.11 ns with -0.9 ns
and 5.77 ns with -1.2 ns, for about 0.3% more area (cases G2 and G9).
``make check-grade-lead`` fails when the two files part.

Read slack and A_DIN slack at one bank add up to what the two-cycle loop
through the SRAM leaves (SRAM read, read_data, adder, A_DIN), whatever the
lead (case G3). ``make sram-report`` prints that sum for every bank with the
read and A_DIN slacks, so a slow adder shows as a short loop, not as a lead to
tune.

The lead helps hold at the same inputs. At the fast corner the base's lead was
0.21 to 0.29 ns, about 0.42 of the slow figure, so 0.9 ns should give about
0.38 ns, some 0.13 ns more. ``flow/grade_hold.tcl`` took the base's final
layout, removed the hold buffers' delay from each SRAM input's worst hold path,
and asked which pins would still miss the flow's hold target (0.15 ns, the
repair margin plus the extra SRAM uncertainty):

================================  =================  ==================
SRAM input pins, fast corner      Base lead          Lead 0.13 ns longer
================================  =================  ==================
Pins that need padding            1,216 of 1,728     464
Padding delay needed              126.9 ns           21.9 ns
Pins by group                     A_DIN 287,         A_BIST_DIN 161,
                                  A_BIST_DIN 382,    A_BIST_BM 166,
                                  A_BIST_BM 400,     A_BIST_ADDR 72,
                                  A_ADDR 72,         A_ADDR 63, A_DIN 2
                                  A_BIST_ADDR 72
================================  =================  ==================

The release 1.0 base had 1,149 hold buffers, 714 of them on SRAM inputs. By
this estimate the grade should need about 17% of the SRAM padding, mostly on
the BIST data and byte mask, which one register drives into all eight SRAMs.
The estimate adds a uniform lead to the base's netlist, so only the grade's
own count is a result (case G5). The hold buffers elsewhere (435 in that
base) sit on paths that the period does not change.

Read hold is not at risk: A_DOUT's 2.367 ns at the fast corner dwarfs any lead.

Normalizer products
-------------------

The products run from ``recip_pair`` through a 16 x 8 multiplier into
``product_high`` and ``product_low``. In the release 1.0 base they had cells
that repair never had to upsize at 8.333 ns: an xnor2_1 with a 0.58 ns slew
and an inv_1 with seven loads cost 1 ns together, and a ripple of seven a21o
stages ends the add. Synthesis at 6.667 ns estimated these paths at +0.10 ns
with the lead file, and setup repair at 6.667 ns upsizes the weak drivers.
Should the class still miss, the next attempts are a placement region for the
multiplier, then targeted upsizing of its first stages, and last a product
pipeline stage behind an RTL parameter whose default keeps the base's
netlist (case G16).

Core reset recovery
-------------------

In the release 1.0 base the core reset synchronizer's output gate drove 778
RESET_B pins across the die. Design repair buffered that net with 177 cells,
and the worst path ran through 24 of them, mostly sg13g2_buf_1, for 6.1 ns
from the synchronizer to ``u_normalizer.est_data[6]``. Recovery at 6.667 ns
failed by 0.374 ns.

The grade builds the distribution as the base builds its scan_en tree: once
the chains are stitched, the loads are taken off the net, clustered by
place in groups of at most eight, and buffered one level at a time up to a
root beside the synchronizer's output gate. 778 loads give 98, 13 and 2
buffers and a root, four levels with sg13g2_buf_4 at the leaves, sg13g2_buf_8
above and a sg13g2_buf_16 root. Synthesis may split the reset over several
inverters of the same gate, so every driven net of over 100 RESET_B pins gets a
tree of its own. The nets
and buffers are dont_touch, so repair leaves them alone. At about 0.25 ns a
level plus wire on the upper levels, the tree should take under 2 ns, against
a recovery budget of about 6 ns. The same procedure builds both trees, and the
base's scan_en tree comes out as before.

Pair 3 read-out select
----------------------

``u_sequencer.pair_select`` drives the read-out selects of all four pairs from
the sequencer's region in the north band to the south-east channel. The one
failing path (-0.301 ns) is wire. Setup repair at the new period buffers it;
no change is planned.

BIST read data
--------------

The limits give the BIST and scan ports half the period, so the bist_dout
outputs have 3.333 ns from the mean clock arrival. They leave
``u_normalizer.select_data`` through two inverters and the output buffer, with
+0.323 ns in the release 1.0 base at 6.667 ns. Nothing is planned, and each
round reports them.

Rounds and targets
------------------

Each round is judged at placement and global route and recorded as f01, f02
and so on, in ``runs/`` and ``runs/runs.csv``. Detailed routing starts only
with no overflow and setup within about 0.1 ns. A class that still misses
after three recorded attempts goes into ``tb/pending`` with its best figure
and cause, and the best round is then routed and signed off with that class
open (case G15).

The grade is done when ``signoff run signoff/vce_150.toml`` gives SIGNOFF PASS
and the project's own checks pass on its layout: floorplan, outline and pins
against the base (``make check-grade-pins``), scan chains, clock insertion
delay at each corner, TopMetal2, scan shift and four-state simulation, the
proof of its final netlist, and the port models.

The figures to watch each round are the lead at each bank and corner (the
clock stage prints them), the worst slack of each class above, the hold
buffers by origin (``make added-cells``), and utilization in the fixed outline
(the release 1.0 base placed 27,054 cells at 54.9%). That base's static
drop, 0.042% on VDD and 0.061% on VSS, scaled by the 25% higher power, stays
near 0.08% (case G13).

Release
-------

The grade's figures are recorded by a sign-off run of their own
(``--record``), and the release run is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout, which signs off every
configuration and runs every project check. ``make handoff`` builds the
grade's views with the base's rules, and CI runs the grade's bench, flow
through placement, proof and early check.

Results
-------

Round f01 left only the SRAM reads failing, and round f02 closed them with the
later read capture. Round f03 gave every input its own buffer near its pin.
No class needed a second or third attempt, so the grade needed no RTL change
of its own. Run g17 signed the grade off (SIGNOFF PASS, 29 checks) with setup
+0.122 ns at the slow corner, on a read of bank 5's SRAM, and hold +0.049 ns
at the fast corner. ``make grade-figures`` sets its figures beside the
base's, mode by mode and corner by corner.

.. image:: layout_150.png
   :width: 600

The routed layout of the grade in run g17 (commit 2a9d641), drawn by ``make
pictures``. The floorplan is the base's, with the SRAMs at their base places.

The grade is held to the base's limits with clk_core at 6.667 ns. The figures
come from run g17 (commit 2a9d641), whose timing, power, area and IR figures
the release run g18 repeated exactly. Slack is the worst of every check kind
(setup, recovery, output) at the slow corner.

======================  ==========================  =========================  ===
Target                  Limit                       150 MHz grade              Met
======================  ==========================  =========================  ===
clk_core, slow corner,  6.667 ns, 250 ps            +0.122 ns                  yes
OCV                     uncertainty
Hold, fast and slow     50 ps uncertainty           +0.049, +0.160 ns          yes
corners
hclk, AHB-Lite          20 ns, 9 ns in and out      met (slack check)          yes
Scan shift mode         25 MHz on both clocks       +4.450 ns                  yes
Ingress budgets         3.0 in, 3.4 out             met                        yes
Egress budgets          3.4 out, 3.0 in             met                        yes
Estimate bus place      the base's west end         slots 0 to 65              yes
Pins and outline        the base's                  all 427 pins and the die   yes
                                                    equal to the base's
Clock insertion delay   at most 2.7 ns              2.213 ns (slow)            yes
Starting utilization    54%                         55.00% at placement        yes
Outline                 about 2:1                   2,491.20 x 1,251.18 um     yes
Signal layers           Metal1 to Metal5            nothing above Metal5       yes
TopMetal2               left to the chip            0 shapes                   yes
Static IR drop          3% per rail                 0.074% (VSS)               yes
DRC and LVS             kit decks, no waiver        0 markers, clean           yes
Ingress throughput      16 cycles a beat            16 cycles                  yes
Update latency          19 cycles after acceptance  same RTL as the base       yes
Size                    about 31,000 cells, an      21,656 synthesized,        yes
                        estimate that synthesis     27,149 placed
                        corrects
Power on the workload   none                        87.8 mW                    n/a
Coverage                90% lines and branches      100%, 100%                 yes
Mutants                 26 of 30, 14 of 20 control  29 of 30, 20 of 20         yes
======================  ==========================  =========================  ===

The port groups are covered by the slack check with the base budgets, and the
grade has no ECO revision. The starting utilization is the placed design's,
as ``make check-floorplan`` measures it. The clock insertion includes the read
capture delays of the read_data registers, which also raise the register skew
to 0.58 ns at the slow corner in sign-off (0.624 ns in the check below).

``make GRADE=150 check-clock-latency`` gave these figures in the release run
g18, on a layout equal byte for byte to that of run g17, extracted with the
technology LEF's via resistance:

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     register      over its      insertion
           (ns)          skew (ns)     bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       0.871-2.213   0.624         0.770-0.921   1.047-1.121
typical    0.592-1.462   0.431         0.484-0.582   0.684-0.737
fast       0.431-1.028   0.317         0.322-0.390   0.476-0.510
=========  ============  ============  ============  ============

The latest clk_core pin is a read_data register of bank 6, 0.49 ns inside the
2.7 ns limit.

Open items
----------

These stand open on the grade:

- The SRAM's Liberty and datasheet give no shortest cycle, only a 0.4 ns
  pulse width, and 6.667 ns is 0.19 ns above the datasheet's access time at
  the slow corner. No timing check can show that the SRAM cycles at 150 MHz
  (case G18).
- A_BIST_EN has no timing arc and is not timed (case G4).
- Synthesis is given an SRAM lead of 1.2 ns and the clock stage asks 0.9 ns
  of the read_data registers, and the two figures stand in two files.
  ``make check-grade-lead`` fails when they part. It runs in CI and in
  ``make signoff``.
- The read capture delays put the read_data registers up to 0.23 ns after the
  other registers, so the register skew that the clock insertion check
  reports is 0.62 ns at the slow corner (base 0.18 ns). The skew is
  deliberate, and the slack check covers every path that it touches.
- Hold padding takes 823 buffers against the base's 1,121 in run g17,
  because the grade's longer SRAM lead covers more of the SRAMs' hold.
