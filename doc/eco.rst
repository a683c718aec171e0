VCE ECO revision
================

The ECO revision is the base revision of vce with two changes made on its
signed-off routed database. The estimate bus moves to the east end of the
north edge, because the precoder has moved east in the chip floorplan, and the
error ingress and estimate egress get the wider budgets that the chip's long
top-level routes leave. Both revisions are delivered until the precoder's move
is approved. The ECO changes neither the RTL nor the base's scripts, so
``make`` rebuilds the base database that the ECO starts from.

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
x = 820 to 1,040 um and y = 1,050 to 1,240 um. The moved pins are 1,250 to
1,660 um east of them, so every est net needs repeaters, and est_ready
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

The est nets run from the normalizer's flip-flops at x = 820 to 1,040 um to
port buffers at x = 2,293 to 2,480 um, about 1.3 to 1.7 mm, mostly on Metal5
along the north band. Round e01 left them unbuffered, because the placement
estimate gives these runs 0.13 fF/um where the extracted max RC SPEF gives
0.25 fF/um (net6102, 1,462 um of route: 0.19 pF estimated, 0.37 pF
extracted). Nine flip-flops then drove more than their 0.30 pF limit.

The repeater spacing keeps every segment at half of that limit on extracted
wire at the slow corner::

    0.5 x 0.30 pF / 0.25 fF/um = 600 um

Each est net therefore gets two to four repeaters. The spacing holds for all
the interface paths, so a few error ingress nets that run over 600 um from
their port buffer to their register get one as well. In run g17 the ECO
added 165 repeaters: 150 sg13g2_buf_1 on the est nets, 12 sg13g2_buf_1 on
err_data nets and three sg13g2_buf_8 on the err_ready net, whose flip-flop
also drives scan_out[3] on the west edge. The worst est output path
(est_data[27]) keeps 1.361 ns of slack against the 4.2 ns budget at the slow
corner.

Result
------

Run g17 rebuilt the base on a clean clone of commit 2a9d641, ran the ECO on
it and ran the sign-off command on both revisions with ``--record``. The
sign-off command gave SIGNOFF PASS on ``signoff/vce_eco.toml``, 30 checks
passed, and timed the ECO layout in both modes at all three corners. The
release run g18 repeated its timing figures exactly. The table gives the
worst path of each port group in func mode.

=====================================  ===========  ==========  ==========
Port group                             Budget (ns)  Slow (ns)   Fast (ns)
=====================================  ===========  ==========  ==========
Error ingress inputs, setup            3.75 in      +2.727      +3.774
err_ready, setup                       4.2 out      +2.992      +3.539
est outputs, setup                     4.2 out      +1.361      +3.021
est_ready, setup                       3.75 in      +1.026      +3.178
Error ingress inputs, hold             0 in         +0.253      +0.053
est outputs, hold                      0 out        +1.408      +0.453
=====================================  ===========  ==========  ==========

In g17 the worst checks of the ECO layout are the est_ready setup path to
u_normalizer.last_sent (+1.026 ns at the slow corner), the recovery of
u_bank2.busy from u_core_reset.second (+1.326 ns) and the est_data[27] output
(+1.361 ns). The worst hold is the err_data[42] input (+0.053 ns at the fast
corner), and shift mode has +2.547 ns. Sign-off's frozen check passed with
165 cells added, 1 resized, 66 moved and 331 nets rerouted. DRC found no
marker, LVS matched, and the static drop was 0.144% on VSS.

In the release run g18, whose base and ECO layouts equal those of g17 byte for
byte, ``make check-eco-pins``, ``check-eco-freeze``, ``check-eco-count`` (745
of 1,500, fillers included) and ``check-eco-clock-latency`` (clk_core
insertion 1.074 to 1.917 ns at the slow corner) passed, and ``make equiv-eco``
proved the ECO's netlist equal to the RTL. ``make check-port-models-eco``
failed at scan_in[3] alone. In shift mode that input's setup and hold differ
from the hand-off model's by 41.3 ps at the slow corner, 34.0 ps at typical
and 24.4 ps at fast, against a tolerance of 20 ps. Timing repair put the
port's only buffer in the middle column, so its net runs 1,777.5 um from the
pin, and the model holds that net as a pin capacitance without its resistance.
The miss is listed in ``tb/pending``, and every other port of the model is
within its tolerance.

``make check-eco-clock-latency`` gave these figures in run g18. The clk_core
tree is the base's, so its insertion delay and SRAM lead are within 1 ps of
the base's, and the register skew and hclk differ from the base's by at most
11 ps:

=========  ============  ============  ============  ============
Corner     clk_core      clk_core      SRAM lead     hclk
           insertion     register      over its      insertion
           (ns)          skew (ns)     bank (ns)     (ns)
=========  ============  ============  ============  ============
slow       1.074-1.917   0.183         0.445-0.751   1.285-1.349
typical    0.694-1.223   0.110         0.281-0.474   0.827-0.875
fast       0.478-0.837   0.084         0.185-0.313   0.565-0.595
=========  ============  ============  ============  ============

The script was developed in rounds e01 to e03 on a copy of run g02's layout.
Round e04 ran it on the base of run g03, and round e05 kept the base's filler
cells in place.

.. image:: layout_eco.png
   :width: 100%

The routed ECO layout of run g17 (commit 2a9d641), drawn by ``make
pictures``. The estimate bus now ends the north edge at its east end, at the
top right.

Instance budget
---------------

At most 1,500 instances other than clock buffers, clock gates, flip-flops and
SRAMs may be added, resized or moved in total. Antenna diodes and filler cells
count too. ``make check-eco-count`` holds the sum of logic cells, diodes and
fillers to 1,500. Sign-off's figures cells_added, cells_resized and
cells_moved leave filler cells out, and its goal holds their sum to 1,500 as
well.

In run g17 the ECO added 165 repeaters, resized one buffer and moved the 66
cells that drive or receive the est pins, 232 logic cells in all, and changed
513 filler cells (376 added and 137 resized, where a new filler took the name
of a removed one). That is 745 changed instances of the 1,500, as ``make
check-eco-count`` counted in run g18.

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
