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
timing of the final DEF on an extraction of its own, as described under Model
accuracy.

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
nominal rules, since the kit's extraction rules that the flow reads hold one
corner. The maximum and minimum RC files scale every capacitance by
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

=========  ==============  ==============  ==============  ==============
Corner     Base clk_core   Base hclk       ECO clk_core    ECO hclk
           (ns)            (ns)            (ns)            (ns)
=========  ==============  ==============  ==============  ==============
slow       1.670           1.067           1.672           1.078
typical    1.077           0.704           1.078           0.711
fast       0.734           0.492           0.735           0.497
=========  ==============  ==============  ==============  ==============

These means are read without derates on the final DEF and the check's own
extraction of it by ``make check-port-models`` on the layouts of commit
4030a1a.

``make check-handoff`` reads the three models as the corners of one OpenSTA
session and times them with a 20 fF load. It fails if a pin is missing, if a
model's library name, nominal voltage or temperature is not that of its
corner, or if the clock-to-output of the ports below does not fall from slow
to typical to fast, which is what a model written with several corners loaded
would show. The figures count from the clock pin and are a sanity check of
the views, not a limit:

==============  ===================  ===================  ===================
Port            Slow, base / ECO     Typical, base / ECO  Fast, base / ECO
                (ns)                 (ns)                 (ns)
==============  ===================  ===================  ===================
est_data[0]     2.288 / 3.949        1.446 / 2.402        0.965 / 1.522
est_data[47]    2.348 / 3.445        1.480 / 2.116        0.984 / 1.357
est_tag[15]     2.352 / 3.692        1.483 / 2.256        0.987 / 1.439
est_valid       2.243 / 3.531        1.424 / 2.162        0.955 / 1.384
err_ready       2.976 / 2.986        1.847 / 1.853        1.200 / 1.204
ahb_readyout    1.812 / 1.899        1.163 / 1.211        0.784 / 0.813
==============  ===================  ===================  ===================

These figures come from ``make check-handoff`` on the views of the layouts of
commit 4030a1a, whose SPEF files take the technology LEF's via resistance. The
views built before that commit gave every figure here 0.06 to 0.08 ns less
(see Revision B and its change). The ECO revision's est outputs are 1.1 to
1.7 ns later at the slow corner, because they cross the block to the east end
through two or three repeaters, and the ECO budget of 4.2 ns allows for that.

Model accuracy
~~~~~~~~~~~~~~

``make check-port-models`` times the port paths of every interface two ways at
each corner, in sessions of the router's timer with only that corner loaded.
The check first reads the final DEF with the kit's LEF views and extracts it
with the flow's rules and the technology LEF's via resistance, as sign-off
does, into one SPEF file for each RC corner in its own folder. One session
then reads the final DEF with the corner's extraction and times it flat, so
the check never reads the SPEF files that the views carry. The other places
the model as the only cell of a top level with the block's ports, read from
the abstract and the corner's model. Both read the revision's own constraints
of the mode, so the clocks, the case analysis, the sg13g2_buf_4 drivers, the
20 fF loads and the budgets are the same. Derates and uncertainty are taken
off in both, because the model carries none. No clock tree is declared built,
so the budgets count from the clock port's edge in both sessions, since the
model has no flop to refer them to.

The check takes the worst setup and hold path from every input and the worst
maximum and minimum path to every output, and compares the slack of the model
with the flat one. In the functional mode it covers the error ingress, the
estimate egress, the AHB-Lite port with hresetn and the BIST port, and in the
shift mode scan_in and scan_out. Every clock-to-output path, maximum and
minimum, must agree within 10 ps at each of the three corners. An input's
setup and hold must agree within 20 ps or 2% of the port's own setup or hold
time, whichever is larger. The inputs come within 6 ps on every layout, but
their figure depends on where the port buffer stands, which the model gives as
one lumped pin capacitance (see the west-edge inputs below), so they keep the
wider bound. The check names the DEF, the extraction and the corner that each
session read, prints a table for each corner and interface and the largest
clock-to-output difference at each corner, and writes every compared path to
``build/handoff_checks/port_models_base/comparison.tsv`` (``port_models_eco``
for the ECO revision). It fails on a missing DEF or table, a line that it
cannot parse, a session that stops, and a corner without a compared
clock-to-output path.

The largest clock-to-output difference between the model and the flat timing,
on the layouts of commit 4030a1a:

=============  ==========  ============  ==========
Layout         Slow (ps)   Typical (ps)  Fast (ps)
=============  ==========  ============  ==========
vce            5.2         4.3           3.4
vce_eco        5.1         4.3           3.4
vce_150        6.8         5.7           4.7
vce_b          8.5         6.7           5.1
vce_b_eco      8.5         6.7           5.1
vce_c          6.0         4.5           3.3
=============  ==========  ============  ==========

The vce_c row is from the layout of round c04. Its first layout with the
clock gates (round c03) missed by up to 17.9 ps, because the tree builder
had put the clk_core root buffer 621.5 um from its pin. Every layout now
moves each clock's root buffer to within 50 um of its pin. On the present
layouts (release run g18) every port model is within its tolerance but
scan_in[3] of the base and the ECO revision, as `Sign-off status`_ says.

The largest input difference is 5.6 ps (vce_150, slow corner). What remains is
the model's own error, not the extraction's. Revision B timed flat on the
check's extraction and on the views' ``vce_slow.spef`` gives the same slack on
every port path to 0.1 ps. On its worst path, est_data[36] at the slow corner,
the clock port's driver takes 2.7 ps longer into the model's lumped clock pin
than into the block's clock net, and the model's arc from the pin is 5.8 ps
longer than the flat path behind it.

``make check-port-models-bad`` runs the check on broken copies of the base's
views and passes only if the check fails on each of them with the expected
lines:

=========================================  ===================================
Copy                                       Clock-to-output differences
=========================================  ===================================
fast model written on ``vce_slow.spef``    up to 190 ps at the fast corner
typical model with est_valid 50 ps later   54 ps at est_valid
all three models written on an extraction  43 to 145 ps on every path at
with the platform's via resistance         every corner
(``flow/extract.tcl`` with
``VIA_RESISTANCE=platform``)
=========================================  ===================================

The models of the last copy are byte for byte the base's models as they were
built before commit 4030a1a. The case also gives the check a DEF that does not
exist, and the comparison a set of tables with one line cut short and the fast
corner's model tables removed.

On the layout of run g02, five west-edge inputs (bist_sel[1], scan_in[1] to
scan_in[3] and scan_in[7]) missed the tolerance by up to 43 ps, because their
port buffers stood over a millimetre from the pin, and the model gives that
wire as one lumped pin capacitance. Since run a01 the placer's own repairs are
kept out of the netlist, and every port buffer of a signal port stands within
100 um of its pin.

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

The locked limits give hresetn no budget. ``signoff/vce.common.toml`` adds one
of 9.0 ns on hclk in the functional mode, which only adds a bar.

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

The two revisions differ only in the place of the estimate bus. The ECO
revision moves its 66 pins to the last 66 slots at the east end of the north
edge, past the AHB-Lite pins, in the same bit order, on the same layer and
with the same shape and pitch. Every other pin stays where the base has it,
and the old slots stay empty.

=========  =====================  ==========  ==========================
Revision   Estimate bus           Slots       x range of centres (um)
=========  =====================  ==========  ==========================
Base       est_data[0] to         0 to 65     806.64 to 993.84
           est_ready
ECO        est_data[0] to         516 to 581  2,292.72 to 2,479.92
           est_ready
=========  =====================  ==========  ==========================

In both, est_data[0] is the westmost pin of the bus and est_ready the
eastmost, and every pin centre lies 0.50 um inside the north edge
(y = 1,250.68 um). The 194 slots between the AHB-Lite pins and the moved bus
stay free.

Port budgets
------------

The block meets the budgets under Port timing in :doc:`interface`. Each
counts from the mean clock arrival at the block's flops. An input delay is
the time that the chip may take after that clock edge to bring an input to
its pin, and an output delay is the time that the chip needs after the pin
before its own clock edge. The budgets assume an sg13g2_buf_4 driving every
input and 20 fF on every output. The revisions differ only on the error
ingress and the estimate egress:

=======================================  =========  ==========  ==========
Ports                                    Kind       Base (ns)   ECO (ns)
=======================================  =========  ==========  ==========
err_data, err_victim, err_tone,          input      0 to 3.0    0 to 3.75
err_sym, err_scale, err_last, err_valid
err_ready                                output     0 to 3.4    0 to 4.2
est_data, est_tag, est_valid             output     0 to 3.4    0 to 4.2
est_ready                                input      0 to 3.0    0 to 3.75
=======================================  =========  ==========  ==========

ECO revision
------------

The ECO revision is the base's signed-off layout with the estimate bus moved
and the wider budgets met, made by ``make eco`` (:doc:`eco`). It is equivalent
to the frozen RTL, and every clock buffer, clock gate, flip-flop and SRAM
keeps its cell and place. Against the base it changes:

=================================  ===========================================
Item                               Change
=================================  ===========================================
Pins                               the 66 pins of the estimate bus, as above
Logic cells                        165 sg13g2_buf_1 repeaters added, 155 on the
                                   est nets and 10 on long err_data nets, and
                                   the 66 est port buffers moved to the new
                                   pins
Filler cells                       367 added and 128 replaced around the new
                                   cells, 152 removed
Nets                               307 routed again by the ECO, and the wires
                                   of 41 more shifted by the router to make way
Clock tree, flip-flops, SRAMs      none
Supply grid, outline, other pins   none
=================================  ===========================================

The ECO's changes count 726 instances against the limit of 1,500, fillers
included. Use the ECO revision's own views, which carry the moved pins, the
est nets' repeaters and its constraints.

150 MHz part
------------

The 150 MHz grade (``vce_150``, :doc:`grade_150`) is a layout of the same RTL
for clk_core at 6.667 ns. For the chip it differs from the 120 MHz base only
in its clock period and in its views. Its outline, every pin's place, layer
and shape, the supply straps and feeds, hclk at 50 MHz, the scan shift mode
at 25 MHz and the port budgets in ns are the base's. The ECO revision has no
150 MHz variant: a chip that uses the 150 MHz part takes the estimate bus at
the west end with the base budgets.

Build its views with ``make gds-150 handoff-150`` and read them back with
``make check-handoff-150`` and ``make check-port-models-150``. They are
written to ``build/vce_150/handoff/`` and hold the same files as the base's,
with ``vce_func.sdc`` at the 6.667 ns period. Its timing models carry the
grade's own clock tree, which clocks each SRAM up to 1.45 ns and each bank's
read_data registers up to 0.23 ns apart from the other registers, so time it
with propagated clocks. Count its budgets from the clock pin plus these mean
arrivals at its flops:

=========  ==============  ==============
Corner     clk_core (ns)   hclk (ns)
=========  ==============  ==============
slow       1.773           0.982
typical    1.152           0.645
fast       0.788           0.450
=========  ==============  ==============

The clock-to-output figures of ``make check-handoff-150`` are:

==============  ==========  ============  ==========
Port            Slow (ns)   Typical (ns)  Fast (ns)
==============  ==========  ============  ==========
est_data[0]     2.288       1.468         0.999
est_data[47]    2.404       1.531         1.028
est_tag[15]     2.293       1.470         1.000
est_valid       2.363       1.511         1.019
err_ready       3.133       1.943         1.260
ahb_readyout    1.710       1.097         0.741
==============  ==========  ============  ==========

These figures come from ``make check-port-models-150`` and ``make
check-handoff-150`` on the layouts of commit 4030a1a, without derates, with
the technology LEF's via resistance in every extraction. The SRAM's
Liberty gives no shortest cycle, and 6.667 ns is 0.19 ns above its access
time at the slow corner, so no check shows that the SRAMs cycle at 150 MHz.
The workload draws about 25% more power at 150 MHz (87.3 mW against 70.0 mW)
for the same energy a pilot period.

Revision B and its change
-------------------------

Revision B (``vce_b``, :doc:`revision_b`) is the 120 MHz base laid out again
with spare cells, for a chip that may need a functional change after its base
masks are made. Its outline, every pin's place, layer and shape, the supply
straps and feeds, the clocks, the modes and the port budgets are the base's,
and the estimate bus is at the west end of the north edge. The metal-only
change (``vce_b_eco``) uses those masks up to Via4 unchanged, with new Metal1
to Metal4 and Via1 to Via3. Both are built from the same RTL commit as the
base, the change with the patch ``eco/qmap_rtl.patch``.

Revision B holds 114 clusters of 27 spare cells (3,078 cells, 41,782 um2),
spread over the middle column, the north band and the four channels so that
every placed cell has a spare of each kind within 150 um. A cluster holds two
scan flops with reset (on the clk_core tree, the core reset tree, scan_en and
a clk_core chain, with D tied low), two mux2, three nand2, two and2, two nor2,
an a21oi, an o21ai, an xor2, two xnor2, two inverters, two buf_4 and two
antenna diodes, with their inputs on five tie-low cells and their outputs
open. The spare cells are named ``spareN_KIND_K`` by cluster; the spare flops
lengthen the core scan chains by 228 flops in all.

The change adds QMAP at bit 15 of WINDOW. At the registers it adds one
register (the spare flop ``spare82_sdfrbpq_1_0`` holds qmap, reset to 0, on
scan chain place unchanged), changes the data of ``u_pilot.quadrants[31]``'s
16 even bits and of ``u_regs.bridge_rdata[15]``, and leaves every other
register as it was. Every released testbench run but the register run
passes on its netlist, since QMAP resets to 0.

Build the views with ``make gds-b change handoff-b handoff-b-eco`` and read
them back with ``make check-handoff-b check-handoff-b-eco`` and ``make
check-port-models-b check-port-models-b-eco``. They are written to
``build/vce_b/handoff/`` and ``build/vce_b_eco/handoff/`` and hold the same
files as the base's, with the base's constraints. The clock-to-output figures
of the hand-off checks are:

==============  ===================  ===================  ===================
Port            Slow, B / change     Typical, B / change  Fast, B / change
                (ns)                 (ns)                 (ns)
==============  ===================  ===================  ===================
est_data[0]     2.387 / 2.387        1.518 / 1.518        1.027 / 1.027
est_data[47]    2.742 / 2.742        1.732 / 1.732        1.165 / 1.165
est_tag[15]     2.397 / 2.397        1.524 / 1.524        1.029 / 1.029
est_valid       2.698 / 2.698        1.712 / 1.712        1.155 / 1.155
err_ready       2.976 / 2.979        1.847 / 1.849        1.208 / 1.209
ahb_readyout    1.784 / 1.785        1.144 / 1.144        0.770 / 0.770
==============  ===================  ===================  ===================

No output path changed, so the two agree to within 3 ps. These figures come
from ``make check-handoff-b`` and ``make check-handoff-b-eco`` on the layouts
of commit 4030a1a.

Before commit 4030a1a the views of ``vce``, ``vce_eco`` and ``vce_b`` gave
these outputs 0.05 to 0.09 ns less, and those of ``vce_150`` 0.05 to 0.21 ns
less (err_ready at the slow corner). The platform's wire values, which the
flow reads for its parasitic estimates, set every cut layer to a tenth of the
technology LEF's resistance in the database (about 2 ohm a via against 20),
and every later stage kept that value and extracted with it. Sign-off reads
the DEF with the LEF and gives the via 20 ohm, and so did the change, whose
final database is read from its DEF. The flow's extraction now sets the cut
layers back to the LEF's values before it extracts (``write_corner_spefs`` in
``flow/setup.tcl``), so the SPEF files of every view equal an extraction of
the final DEF. The released layouts' route repair read the lower figure, and
their final DEFs stay as released under the setting ``repair_via_resistance
platform`` in ``flow/setup.tcl``.

The change's own paths, timed by ``make change-paths`` on its final layout
one corner a session, keep more slack than the layout's worst paths:

==============================  =================  =================
Paths                           Setup, slow (ns)   Hold, fast (ns)
==============================  =================  =================
Into qmap                       +3.354             +0.574
From qmap                       +5.049             +0.300
Into the quadrant registers     +5.049             +0.295
From the quadrant registers     +5.510             +0.183
==============================  =================  =================

Small-outline derivative
------------------------

The derivative ``vce_s`` (:doc:`derivative_s`) is revision B, with its RTL,
spare cells, clocks, modes, constraints and budgets, laid out for a slot of at
most 2,300 x 1,150 um. Its die is 2,299.68 x 1,149.12 um, with the base's core
margins, and its supply pins are 30 TopMetal1 straps a net at the base's
pitch and offsets. Build its views with ``make gds-s handoff-s`` and read them
back with ``make check-handoff-s check-port-models-s``; they are written to
``build/vce_s/handoff/``.

Every pin is on the edge, layer and shape that it has in the base, in the
base's order along the edge, and ``make REVISION=S check-pin-order`` holds it
there. The north pins keep the base's slots and x, 2.88 um apart from
806.64 um, at the new north edge. The west edge keeps the scan pins and the
clocks in the base's places, 1.68 um apart. The BIST port moves into the
north band's stretch of the west edge, with pin centres from 1,045.59 to
1,126.23 um at a pitch of 0.84 um. Each pin is on its own Metal3 track, and
the track between two pins is blocked at the edge, so your router reaches
each pin straight along its track.

=========================  =====================  =====================
Item                       Revision B             vce_s
=========================  =====================  =====================
Die                        2,491.20 x 1,251.18    2,299.68 x 1,149.12
                           um                     um
North pins                 base slots             base slots, edge at
                                                  y = 1,149.12 um
BIST pins                  1.68 um apart          0.84 um apart
TopMetal1 straps a net     33                     30
Spare clusters             114                    84
Clock roots                within 50 um of the    within 50 um of the
                           clock pins             clock pins
=========================  =====================  =====================

Revision C
----------

Revision C (``vce_c``, :doc:`revision_c`) has revision B's outline, pins,
clocks, modes, budgets and spare rules, and a copy of the frozen RTL with 59
more clock gates on idle registers. Build its views with ``make gds-c
handoff-c`` and read them back with ``make check-handoff-c
check-port-models-c``; they are written to ``build/vce_c/handoff/``. Its
port timing differs from revision B's in three ways that matter at the top:

* The est_data and est_tag registers and the BIST port's west-edge
  registers are behind clock gates, so their clock arrives through one more
  cell. The models carry it.
* The SRAMs are clocked 0.8 ns ahead of their banks at the slow corner, not
  0.5 ns, which moves no port path.
* The spare flops are behind ten clock gates whose enables are held low by
  their enable registers. A metal-only change that uses a spare flop must
  also move that register's D to its tie-high cell, which clocks the whole
  part of the spare area.

Wide-window derivative
----------------------

The derivative vce_w (:doc:`derivative_w`) estimates a window of 64 tones on
eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. It is a macro of 3,301.92 x
1,538.46 um with the base's pin edges, layers and order, one supply pair on
TopMetal1 and nothing on TopMetal2. Build its views with ``make gds-w
handoff-w`` and read them back with ``make check-handoff-w
check-port-models-w``; they are written to ``build/vce_w/handoff/``.

What the chip must change for it:

* The north edge has 307 pins and the west edge 120. err_tone[2] stands
  right after err_tone[1], and bist_addr[9] right after bist_addr[8], so the
  error collector's and the BIST controller's buses are one bit wider in the
  same order.
* est_tag keeps its 16 pins, but its fields move: the window tone takes bits
  8:3, the victim 12:9, and the period number keeps only bit 13. A precoder
  that decodes the base's layout reads the derivative's tag 0x3945 (victim
  12, tone 40, pair 5) as victim 9 and tone 8, so the precoder must be set for
  the derivative's layout. Software finds the window's size in CAP bits 22:16,
  which read 64 here and 0 in the 32-tone configurations.
* REPORTS and COUNT have 13 bits. REPORTS still resets to 512, and software
  must set it to the number of reports that the collector sends in a period.
* A pass sends 8,192 beats in 16,384 cycles, and the clear sweep takes 1,024
  cycles, so ACCUM starts at least 1,024 cycles after START or a reset.

Sign-off status
---------------

The release run g18 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 159845e, whose eight layouts were built from the RTL in the
same clone just before it: the base, the ECO on the base, the 150 MHz grade,
revision B and the metal-only change on it, the derivative vce_s, revision C
and the wide-window derivative vce_w. The sign-off command gave SIGNOFF PASS
with the release bars on all eight (30 checks passed for vce, vce_150, vce_b,
vce_s, vce_c and vce_w, 31 for vce_eco and vce_b_eco). Every project check of
the eight layouts and every bad input passed but the port model checks of the
base and the ECO revision. ``tb/pending`` lists the
hand-off models' miss at scan_in[3] in shift mode on the base and the ECO
revision (41.3 ps at slow against 20 ps): the port's net runs 1,777.5 um from
its pin to the buffer that timing repair put beside bank 5, and the model
holds that net as a pin capacitance, so your timing of scan_in[3] should use
the block's SPEF or allow that difference.

These parts are not measured as the chip will see them:

- The static IR drop is read with the chip's feed points modelled as a VDD and
  VSS pair of TopMetal2 straps every 151.2 um. At the workload's activity
  run g17 read 0.144% on VSS for the base and the ECO revision (70.3 mW),
  0.074% for the 150 MHz grade (87.8 mW) and 0.073% for revision B and its
  change (72.6 mW), and run g16 read 0.098% for vce_s (71.6 mW), with its own
  feed points on its straps, 0.046% for vce_c (64.5 mW) and, with feed points
  written from its new outline, 0.072% on VSS and 0.056% on VDD for vce_w
  (81.6 mW). Your own straps decide the real figure.
- The SRAMs are black boxes to DRC and LVS, and the DRC deck did not check
  density.
- The scan_en tree (664 buffers in five levels, run a01) is timed only by
  the flow, since sign-off holds scan_en constant in both modes. In that
  timing the SCE pins of the hclk flops read -4.44 ns against the shift
  mode's 10 ns bound on crossings from clk_core, because the port is declared
  on clk_core. scan_en is static while the clocks run, so no path is missed
  in use.
- The ECO revision's est outputs are timed against a 20 fF load at the new
  pins. The routes from there to the precoder are the chip's.
