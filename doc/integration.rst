VCE integration notes
=====================

The vce block is a hard macro of 2,491.20 x 1,251.18 um in IHP SG13G2, with
eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs inside. It has one supply pair,
VDD and VSS, on TopMetal1, its signal pins on the north and west edges, and
nothing on TopMetal2, which belongs to the chip. The function, ports and
registers are given in :doc:`specification` and :doc:`interface`, and the
layout in :doc:`floorplan`.

Views
-----

Each revision of the block has its own views, which are built from the
checkout and never committed. The base revision's views are written to
``build/vce/handoff/`` from its final database in ``build/vce/final/``, and the
ECO revision's to ``build/vce_eco/handoff/`` from ``build/vce_eco/final/``.
From a clean checkout, with the installed tools and the kit in ``$PDK_ROOT``,
run::

    make gds handoff
    make check-handoff
    make check-port-models

``make handoff-base`` and ``make handoff-eco`` build one revision, and both
checks can be run for one revision in the same way (``make
check-handoff-eco``). ``make check-handoff`` reads every view back as the chip
will read it and must end with ``check_handoff: all views passed`` for each
revision. ``make check-port-models`` compares the timing models with flat
timing of the layout, as described under Model accuracy.

Both folders hold the same files:

====================  ========================================================
File                  Contents
====================  ========================================================
vce.gds               the layout, with the kit's cell and SRAM layouts merged
vce.lef               abstract: outline, pins and obstructions
vce.v                 final netlist, flat, without fill cells and supply pins
vce_slow.spef         parasitics at maximum RC, for the slow corner
vce_typical.spef      parasitics at nominal RC, for the typical corner
vce_fast.spef         parasitics at minimum RC, for the fast corner
vce_slow.lib          timing model at 1.08 V, 125 C, on ``vce_slow.spef``
vce_typical.lib       timing model at 1.20 V, 25 C, on ``vce_typical.spef``
vce_fast.lib          timing model at 1.32 V, -40 C, on ``vce_fast.spef``
vce_func.sdc          constraints of the functional mode
vce_shift.sdc         constraints of the scan shift mode
====================  ========================================================

The ECO revision's ``vce_func.sdc`` carries its wider budgets for the error
ingress and the estimate egress. Its shift mode constraints are the base's.

Abstract
~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole outline, so your router
reaches the signal pins only from outside the north and west edges and the
supply pins only from TopMetal2. TopMetal2 is left open. The pins carry the
antenna figures of the nets behind them.

Parasitics
~~~~~~~~~~

The three SPEF files hold one extraction of the final layout with the flow's
nominal rules. The maximum and minimum RC files scale every capacitance by
1.12 and 0.88 and keep the nominal resistance, as the sign-off extraction does
for this kit, so they differ from the nominal file only in their capacitance
unit. Sign-off times setup at the slow corner with maximum RC, and hold at the
slow corner with maximum RC and at the fast corner with minimum RC. Read each
file only with the Liberty views of its own corner.

The kit also carries minimum, nominal and maximum rule sets for OpenRCX, but
on this layout they read about 2.7 times the wire capacitance of the flow's
rules, and nothing in the flow or the sign-off uses them.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner's cell and SRAM
views and its own SPEF loaded. With several corners loaded, every model would
get the slow corner's delays. Note that the kit's SRAM view of the fast corner
is at -55 C and its cells' at -40 C. The models are of the functional mode,
with scan_mode held at 0 and scan_en free, so that the scan ports have their
checks and arcs too.

The models carry no derate and no clock uncertainty, and no driver was set on
their inputs. Apply your own derates and uncertainty to them as to any other
cell. Every arc counts from the clock pin and includes the block's own clock
tree, which the models also give as clock tree paths. Time the block with
propagated clocks. With an ideal clock the arcs count from the block's
internal flops and leave out its insertion delay.

The constraint files refer every budget to the clock pin of the flop nearest
the mean clock arrival (``-reference_pin``), and only the netlist has that
pin. When you time the model, count each budget from the clock edge at the
block's clock pin plus the mean arrival of that clock at the block's flops:

=========  ==============  ==============
Corner     clk_core (ns)   hclk (ns)
=========  ==============  ==============
slow       1.549           0.943
typical    0.976           0.604
fast       0.646           0.415
=========  ==============  ==============

These means are read without derates on the netlist and each corner's SPEF
by ``make check-port-models`` on the base's final database of commit feee007.

``make check-handoff`` reads the three models as the corners of one OpenSTA
session and times them with a 20 fF load. It fails if a pin is missing, if a
model's library name, nominal voltage or temperature is not that of its
corner, or if the clock-to-output of the ports below does not fall from slow
to typical to fast, which is what a model written with several corners loaded
would show. The figures count from the clock pin and are a sanity check of
the views, not a limit:

==============  ========  ========  ========
Port            Slow      Typical   Fast
                (ns)      (ns)      (ns)
==============  ========  ========  ========
est_data[0]     2.133     1.327     0.873
est_data[47]    2.199     1.365     0.896
est_tag[15]     2.218     1.376     0.903
est_valid       2.163     1.348     0.888
err_ready       2.715     1.656     1.057
ahb_readyout    1.659     1.043     0.693
==============  ========  ========  ========

These figures come from ``make check-handoff`` on the base's final database of
commit feee007.

Model accuracy
~~~~~~~~~~~~~~

``make check-port-models`` times the port paths of every interface two ways at
each corner, in sessions of the router's timer with only that corner loaded.
One session reads the hand-off netlist with the corner's SPEF and times it
flat. The other places the model as the only cell of a top level with the
block's ports, read from the abstract and the corner's model. Both read the
revision's own constraints of the mode, so the clocks, the case analysis, the
sg13g2_buf_4 drivers, the 20 fF loads and the budgets are the same. Derates
and uncertainty are taken off in both, because the model carries none. No
clock tree is declared built, so the budgets count from the clock port's edge
in both sessions, since the model has no flop to refer them to.

The check takes the worst setup and hold path from every input and the worst
maximum and minimum path to every output, and compares the slack of the model
with the flat one. In the functional mode it covers the error ingress, the
estimate egress, the AHB-Lite port with hresetn and the BIST port, and in the
shift mode scan_in and scan_out. A path fails where the two slacks differ by
more than 20 ps or 2% of the port's own figure (its setup or hold time, or its
clock-to-output), whichever is larger. The 20 ps floor is under half of the
50 ps hold uncertainty, and the 2% keeps the bound in proportion on the 2 to
4 ns clock-to-output paths. A model written with its own corner's parasitics
gives a path within 4 ps of the flat one where the port's first gate stands
at the pin. The fast model written on the slow SPEF, which is the bad-input
case of ``make check-port-models-bad``, is off by more than 20 ps on 511 of
792 paths and by up to 206 ps. The check prints a table for each corner and
interface, and writes every compared path to
``build/handoff_checks/port_models_base/comparison.tsv`` (``port_models_eco``
for the ECO revision).

The largest difference between the two slacks, on the base revision:

=====================  =====  =========  ===========  =========
Interface              Ports  Slow (ps)  Typical      Fast (ps)
                                         (ps)
=====================  =====  =========  ===========  =========
Error ingress          145    3.2        2.4          1.8
Estimate egress        66     3.7        2.7          2.1
AHB-Lite and hresetn   96     1.9        1.2          0.9
BIST                   97     43.4       36.4         26.9
Scan, shift mode       16     40.7       34.1         24.9
=====================  =====  =========  ===========  =========

These figures come from ``make check-port-models-base`` on the base's final
database of commit feee007. The check fails on five ports, so it fails on the
base revision:

============  ===========  ===========  =========  ===========  =========
Port          Wire to      Model pin    Slow (ps)  Typical      Fast (ps)
              first        capacitance             (ps)
              buffer (um)  (fF, slow)
============  ===========  ===========  =========  ===========  =========
bist_sel[1]   1,506        199          43.4       36.4         26.9
scan_in[1]    1,079        163          22.6       18.9         15.4
scan_in[2]    1,127        193          23.1       19.9         16.2
scan_in[3]    1,561        176          28.8       23.3         19.1
scan_in[7]    1,351        240          40.7       34.1         24.9
============  ===========  ===========  =========  ===========  =========

These west-edge inputs reach their first buffer over more than a millimetre
of wire, and the model gives that wire as one lumped pin capacitance. Your
driver then sees the whole capacitance, while in flat timing the wire's
resistance shields part of it, so the model brings the input later than the
layout does. On these ports the model is pessimistic for setup and optimistic
for hold by the figures above. Time the hold of these ports on the netlist with
the SPEF of each corner, or keep the difference as extra hold margin on them.
scan_in[4] to scan_in[6], bist_en and bist_ren reach their first buffer over
0.7 to 1.1 mm and differ by 10 to 19 ps at the slow corner, within the
tolerance.

The ECO revision's database is not built yet, so neither check has run on the
ECO revision's own views. The rules and both checks were run with a copy of
the base's final database in the ECO revision's place, and gave the base's
figures.

Constraints
~~~~~~~~~~~

The constraint files are written from the revision's own constraints, flat and
resolved, with the clocks propagated. The mean clock arrival at the block's
flops, from which every port budget counts, is given as the clock pin of the
flop nearest the mean at all three corners, each read with its own SPEF
(``-reference_pin``).

Supply
------

The supply pins are the block's TopMetal1 straps. They are 4.0 um wide and
run the full height of the block, and VSS and VDD alternate every 37.8 um.

=====  =========  ======  ===================  ==========
Net    Layer      Straps  First strap, x (um)  Pitch (um)
=====  =========  ======  ===================  ==========
VDD    TopMetal1  32      66.3                 75.6
VSS    TopMetal1  33      28.5                 75.6
=====  =========  ======  ===================  ==========

Your grid must cross these straps with horizontal TopMetal2 straps, a VDD and
VSS pair every 151.2 um, and join them with vias at every crossing of the same
net. The block's static IR-drop analysis feeds the grid at exactly these
crossings, and the positions are derived under Power grid in
:doc:`floorplan`. Keep 5 um between your TopMetal2 straps where one is wider
than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR).

The drop of 3% on each rail is shared between the block and the chip, since
their drops add. The chip may use what the block leaves of it at the feed
points.

Clocks and resets
-----------------

=============  ===========================================================
Port           Requirement
=============  ===========================================================
clk_core       120 MHz in the functional mode, 25 MHz in scan shift
hclk           50 MHz in the functional mode, 25 MHz in scan shift,
               asynchronous to clk_core
rst_core_n     asserted and released at any time, since a synchronizer
               inside retimes the release
hresetn        asserted at any time, released synchronously to hclk, within
               the AHB-Lite input budget
=============  ===========================================================

hresetn reaches the hclk flops without a synchronizer, so you must release it
on an hclk edge, as AMBA requires and as the fabric does for its own AHB-Lite
signals. Its recovery and removal are timed against hclk. Each reset must stay
low for at least four cycles of each of the two clocks, 80 ns at the nominal
rates, with both clocks running. The specification (Resets) gives the reason
and what each reset does alone.

Both clocks enter on the west edge and are driven in the budgets by an
sg13g2_buf_4. The block's insertion delay from the clock pin is measured at
each corner with that corner's RC (maximum at slow, nominal at typical,
minimum at fast) under Clock trees in :doc:`floorplan`.

Pilot scrambler
---------------

The block correlates every victim's error with the pilots of all lines, and
the line transmitters outside the block must rotate their pilots exactly as
the block assumes, or the estimates of many tones come out turned by 90 or
180 degrees. The specification (Pilots) defines the convention, which is
repeated here for the transmitters:

- The scrambler of line d is an 11-bit Galois LFSR with the polynomial
  x^11 + x^9 + 1. It shifts towards bit 0, and bit 0 is the output. One step
  is ``out = S[0]`` and ``S' = (S >> 1) ^ (out ? 11'h500 : 11'h000)``.
- It is loaded with the SEED register of line d at tone 0 of every sync
  symbol and takes exactly two steps per tone.
- Tone t uses the two output bits of its two steps, b0 = S_t[0] and
  b1 = S_t[1], where S_t is the state after 2t steps.
- The rotation is the binary number q = 2 * b1 + b0 quarter turns
  counterclockwise, and the pilot of tone t in symbol s is
  w_d(s) * j^q, with w_d(s) = (-1)^popcount(ROW_d & s).

A transmitter's scrambler must give these rotations:

========  ==========================  =======  =======
Seed      q(0) to q(7)                q(1000)  q(4095)
========  ==========================  =======  =======
0x001     1 0 0 0 2 2 0 0             3        0
0x400     0 0 0 0 0 1 0 0             1        0
0x7FF     3 3 3 3 1 0 0 0             0        3
0x123     3 0 2 0 3 3 1 1             2        0
========  ==========================  =======  =======

A seed of zero gives q = 0 on every tone.

Pins
----

All 306 interface pins are on the north edge in Metal4, every 2.88 um, west to
east in the order of the neighbors' port lists: the estimate egress to the
precoder, the error ingress from the error collector and the AHB-Lite port
from the fabric. Every bus runs from bit 0 in the west. The clocks, resets,
scan and BIST ports are on the west edge in Metal3, and the south and east
edges have no pins. :doc:`floorplan` (Pins) gives the slots and coordinates,
and ``flow/neighbors/`` holds the port lists.

The east end of the north edge, past the AHB-Lite pins, keeps at least 70 pin
slots free for the ECO, which moves the estimate bus there in the same bit
order and moves no other pin. Plan the routes to the precoder for both
positions until the chip floorplan is settled.

Port budgets
------------

The block meets the budgets under Port timing in :doc:`interface`. Each
counts from the mean clock arrival at the block's flops. An input delay is
the time that the chip may take after that clock edge to bring an input to
its pin, and an output delay is the time that the chip needs after the pin
before its own clock edge. The budgets assume an sg13g2_buf_4 driving every
input and 20 fF on every output. The ECO revision has wider budgets for the
error ingress and the estimate egress, also given there.

Sign-off status
---------------

The base revision is signed off. ``make signoff`` on a clean checkout gave
SIGNOFF PASS on every check of the sign-off command, and the project's own
checks passed (run g02). ``signoff/pending`` lists one item of the project's
own, the locked cell limit: it is described as a ceiling of twice the planned
31,000 cells, while sign-off reads it as the planned size.

These parts are not yet measured as the chip will see them:

- The static IR drop is read with the chip's feed points modelled as a VDD
  and VSS pair of TopMetal2 straps every 151.2 um. Run g02 read 0.044% on VDD
  and 0.039% on VSS at the workload's activity (70.2 mW). Your own straps
  decide the real figure.
