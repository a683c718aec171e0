VCE ECO revision
================

The ECO revision is the base revision of vce with two changes made on its
signed-off routed database. The estimate bus moves to the east end of the
north edge, because the precoder has moved east in the chip floorplan, and the
error ingress and estimate egress get the wider budgets that the chip's long
top-level routes leave. Both revisions are delivered until the precoder's move
is approved. The RTL stays as frozen, and the base's scripts stay as they are,
so ``make`` rebuilds the base database that the ECO starts from.

What moves
----------

The 66 pins of the estimate bus leave slots 0 to 65 of the north edge and take
the last 66 slots at its east end, in the precoder's west-to-east order
(``flow/neighbors/precoder.txt``). Layer, shape and slot pitch are the base's.
No other pin moves, and slots 0 to 65 stay empty.

==================  ==========================  ============================
Revision            Slots                       x range of pin centres (um)
==================  ==========================  ============================
Base                0 to 65                     806.64 to 993.84
ECO                 516 to 581                  2,292.72 to 2,479.92
==================  ==========================  ============================

The ECO script derives the new slots by query and types no coordinate. It
reads the slot pitch, layer, pin shape and y position from the base's est
pins, takes the last slot as the last one of that grid whose pin still lies
inside the core's east edge, and stops if the first new slot would not lie
east of every AHB-Lite pin with the eight-slot gap that separates interfaces
in the base. With the figures above, 194 free slots remain between the
AHB-Lite pins (last pin at 1,731.12 um) and the moved bus.

Budgets
-------

Every budget counts from the mean clock arrival at the registers, as in the
base. Clocks, uncertainty, derates, drivers, loads, the BIST and scan ports
and the shift mode stay as in the base.

==============================================  =========  =========  =========
Ports                                           Kind       Base (ns)  ECO (ns)
==============================================  =========  =========  =========
err_data, err_victim, err_tone, err_sym,        input      3.0        3.75
err_scale, err_last, err_valid
err_ready                                       output     3.4        4.2
est_data, est_tag, est_valid                    output     3.4        4.2
est_ready                                       input      3.0        3.75
==============================================  =========  =========  =========

At 120 MHz with 0.25 ns of setup uncertainty, an output with 4.2 ns of budget
leaves 3.88 ns from the mean clock edge for clock-to-output, the wire and the
port buffer, and an input with 3.75 ns leaves 4.33 ns to the first register,
less its setup time. The functional constraints of the ECO are
``constraints/vce_eco_func.sdc``, which reads ``constraints/vce_func.sdc`` and
then sets these four maximum delays again, so every other constraint is the
base's.

In the base layout the egress registers stand in the normalizer region, at
x = 890 to 1,040 um and y = 1,100 to 1,220 um. The moved pins are 1,250 to
1,600 um east of them, so every est net needs repeaters, and est_ready
reaches the normalizer's handshake gate over the same distance. The error
ingress pins do not move, and only the tighter budgets act on them.

The ECO changes no RTL and no test, so it has no patch to apply, and the
project has no ``eco/`` folder of patches. The script and its constraints are
the whole ECO.

Method
------

``make eco`` runs ``flow/eco.tcl`` on the base's final database in
``build/vce/final/`` and writes the ECO's database, DEF, netlist, one SPEF for
each RC corner and the merged GDS to ``build/vce_eco/final/``, with the log
``eco.log``. The script takes these steps:

1. Read the base's final database, the kit's views at the slow and fast
   corners, the ECO's functional constraints as they stand once the tree is
   built, and each corner's extracted parasitics.
2. Report the slack of each port group against its ECO budget, before any
   change.
3. Remove the filler cells, and mark every instance and net dont_touch that
   does not lie between an interface port and its first register. Repair can
   then change only the port buffers, the gates behind them and the nets up to
   the registers, so the clock tree, the registers and the rest of the logic
   stay as they are.
4. Start an incremental global route, move the est pins to their new slots
   and move each est port buffer into the top row at its new pin. The wires
   of the moved nets are removed.
5. Buffer every net of the interface paths in segments of at most 600 um
   (see Repeaters), repair
   setup without removing buffers or rebuilding logic, and repair hold. The
   new, resized and moved cells are then legalized with every other cell
   locked, and each locked cell gets its own status back afterwards.
6. Remove the wires of every net on a changed cell or a moved pin, end the
   incremental global route and route those nets in detail. The router cures
   the antenna violations that it finds with jumpers. If ``check_antennas``
   still finds one, diodes are added and routed in up to three more rounds,
   each of which legalizes and reroutes only what it added, and the script
   stops if any violation is left.
7. Put back, under its own name, every filler cell of the base that no cell
   of the ECO overlaps, fill the gaps left beside the ECO's cells with new
   ones, and write the database, the DEF, the netlist without filler cells
   and the three SPEF files. The port groups are then reported again on the
   new SPEF files.

Refilling every row from scratch would shift the fillers of each row that the
ECO touches from the first new cell onwards. In round e04 that changed 4,521
filler cells for 231 changed logic cells, so round e05 puts the base's fillers
back and fills only the new gaps.

Each run of ``make eco`` is one ECO round, recorded in ``runs/`` as e01, e02
and so on. A round that misses is diagnosed from its paths and reports, and
the next round changes the script, never the base. The script is
deterministic: run again on the same base, it writes the same DEF.

To try the script on a copy of the base, give make both folders and keep it
from rebuilding the copy::

    make eco equiv-eco eco-timing BUILD=build/eco_base ECO_BUILD=build/eco_dev \
        -o build/eco_base/final/vce.odb

``make eco-timing`` times the base under the ECO budgets and the ECO layout,
each in both modes at the slow and fast corners on its own SPEF files, and
prints the slack of each port group with the worst setup, hold and TNS.
``make equiv-eco`` proves the ECO's final netlist equal to the RTL with
scan_en held at 0, as ``make equiv-place`` does for the base. Sign-off reads
the same folders through two variables::

    signoff run signoff/vce_eco.toml -D base=build/eco_base -D eco=build/eco_dev \
        --only bench,frozen,equiv,slack,electrical,clocks,placement,routing,antenna,goals,sdc,constrained \
        --out build/signoff/eco_dev

Note that the goals check needs ``bench`` in such a run, since the locked
throughput goal is computed from the workload's figures.

Repeaters
~~~~~~~~~

The est nets run from the normalizer's flip-flops at x = 890 to 1,040 um to
port buffers at x = 2,293 to 2,480 um, about 1.3 to 1.6 mm, mostly on Metal5
along the north band. Round e01 left them unbuffered, because the placement
estimate gives these runs 0.13 fF/um where the extracted max RC SPEF gives
0.25 fF/um (net6102, 1,462 um of route: 0.19 pF estimated, 0.37 pF
extracted). Nine flip-flops then drove more than their 0.30 pF limit.

The repeater spacing keeps every segment at half of that limit on extracted
wire at the slow corner::

    0.5 x 0.30 pF / 0.25 fF/um = 600 um

Each est net therefore gets two or three repeaters. The spacing holds for all
the interface paths, so a few error ingress nets that run over 600 um from
their port buffer to their register get one as well. In round e04 the
repeaters are 165 sg13g2_buf_1 cells, 155 on the est nets and 10 on err_data
nets, and the worst est output path (est_data[37]) keeps 1.256 ns of slack
against the 4.2 ns budget at the slow corner.

Result
------

The release run g04 (``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 58973e8) rebuilt the base, ran the ECO on it as round e05
did, and signed off both revisions. The sign-off command gave SIGNOFF PASS on
``signoff/vce_eco.toml`` with the release bars, 31 checks passed, and timed the
ECO layout in both modes at all three corners. The table gives the worst path
of each port group in func mode, from round e04, whose logic and wires e05
and g04 keep unchanged.

=====================================  ===========  ==========  ==========
Port group                             Budget (ns)  Slow (ns)   Fast (ns)
=====================================  ===========  ==========  ==========
Error ingress inputs, setup            3.75 in      +2.688      +3.745
err_ready, setup                       4.2 out      +2.408      +3.359
est outputs, setup                     4.2 out      +1.256      +2.984
est_ready, setup                       3.75 in      +1.299      +3.240
Error ingress inputs, hold             0 in         +0.350      +0.100
est outputs, hold                      0 out        +1.498      +0.495
=====================================  ===========  ==========  ==========

In g04 the worst checks of the ECO layout are the recovery of
u_normalizer.est_data[6] from u_core_reset.second (+1.234 ns at the slow
corner), the est_ready setup path to u_normalizer.last_sent (+1.299 ns) and
the est_data[37] output (+1.256 ns). The worst hold is the base's ahb_wdata[0]
input (+0.056 ns at the fast corner), and shift mode has +1.630 ns. The
equivalence tool proved the ECO's netlist equal to the RTL
(``tools/logs/eco_equiv.txt``), sign-off's frozen check passed with 165 cells
added, 66 moved and 348 nets rerouted, and ``make check-eco-pins``,
``check-eco-freeze``, ``check-eco-count`` (726 of 1,500, fillers included)
and ``check-eco-clock-latency`` (clk_core insertion 1.066 to 1.774 ns at the
slow corner) passed. DRC found no marker, LVS matched, and the static drop
was 0.061% on VSS.

``make check-eco-clock-latency`` gives these figures on the layouts of commit
4030a1a, extraction with the technology LEF's via resistance. The clk_core
tree is the base's, so its insertion delay and SRAM lead equal the base's, and
the register skew and hclk differ from the base's by 1 to 13 ps:

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     register      over its      insertion
           (ns)          skew (ns)     bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       1.145-1.864   0.176         0.539-0.657   1.125-1.144
typical    0.744-1.240   0.158         0.335-0.419   0.742-0.755
fast       0.521-0.873   0.143         0.217-0.279   0.518-0.526
=========  ============  ============  ============  ============

The script was developed in rounds e01 to e03 on a copy of run g02's layout.
Round e04 ran it on the base of run g03, and round e05 kept the base's filler
cells in place.

.. image:: layout_eco.png
   :width: 100%

The routed ECO layout of round e05. The estimate bus now ends the north edge
at its east end, at the top right.

Instance budget
---------------

At most 1,500 instances other than clock buffers, clock gates, flip-flops and
SRAMs may be added, resized or moved in total. Antenna diodes and filler cells
count too. ``make check-eco-count`` holds the sum of logic cells, diodes and
fillers to 1,500. Sign-off's figures cells_added, cells_resized and
cells_moved leave filler cells out, and its goal holds their sum to 1,500 as
well.

Round e05 added 165 repeaters and moved the 66 est port buffers, 231 logic
cells in all, and changed 495 filler cells (367 added and 128 resized, where a
new filler took the name of a removed one). That is 726 changed instances of
the 1,500.

Freeze
------

The ECO must not change:

- the cell, size or place of any clock buffer, clock gate, flip-flop or SRAM;
- the logic, which must stay equivalent to the frozen RTL;
- the outline, the rows and the power grid;
- any pin other than the est pins, in place, layer or shape;
- the wires of nets that it does not touch.

The router keeps every sound wire, but it may shift the wires of a few
untouched nets to make way for the new ones. In
round e04 the script routed 307 nets again and sign-off counted 348 rerouted
nets. Four of the 41 others are leaf nets of the clock tree
(clknet_leaf_6_u_ingress__001_ and three leaves under u_pilot's clock gate).
Their cells, places and sinks are unchanged, and the clock checks of
sign-off and ``make check-eco-clock-latency`` passed.

Checks
------

==============================================  =================================
Point                                           Check
==============================================  =================================
Logic equal to the frozen RTL                   the equivalence tool on the ECO's
                                                final netlist, in ``make
                                                signoff``; sign-off's equiv, rtl
                                                and frozen logic checks
Clock tree, outline, other pins and their       sign-off's frozen check, keeping
order unchanged                                 logic, clock_tree, outline, pins
                                                and pin_order, with the est pins
                                                and err_data[0] excepted
Only the est bus moved, in order, at the east   ``make check-eco-pins``
end, every other pin as in the base
No clock buffer, clock gate, flip-flop or       ``make check-eco-freeze``
SRAM moved or resized
Instances added, resized and moved, at most     ``make check-eco-count``, and a
1,500                                           sign-off goal on the same sum
Clock insertion delay at most 2.7 ns            ``make check-eco-clock-latency``
Bracketed budgets, both modes, every corner     sign-off of
                                                ``signoff/vce_eco.toml``
Models agree with the layout at the ports       ``make check-port-models``
==============================================  =================================

err_data[0] is excepted because pin_order judges each pin by its neighbor to
the west. With the bus gone, err_data[0] leads the north edge without moving,
and ``make check-eco-pins`` holds it to its base slot and shape.

Each of the project's own ECO checks has a bad-input case that must make it
fail.
