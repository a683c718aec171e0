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
``constraints/vce_eco_func.sdc``, which is ``constraints/vce_func.sdc`` with
these four budgets changed.

In the base layout the egress registers stand in the normalizer region, at
x = 890 to 1,040 um and y = 1,100 to 1,220 um. The moved pins are 1,250 to
1,600 um east of them, so every est net needs repeaters, and est_ready
reaches the normalizer's handshake gate over the same distance. The error
ingress pins do not move, and only the tighter budgets act on them.

Method
------

``make eco`` runs ``flow/eco.tcl`` on the base's final database and writes
the ECO's stages to ``build/vce_eco/``. The steps are:

1. Read the base's final database, the kit's views at the slow and fast
   corners, the ECO's functional constraints as they stand once the tree is
   built, and each corner's extracted parasitics.
2. Report the slack of each port group against its ECO budget, before any
   change.
3. Mark every instance of the base as locked in place, so that legalization
   can move only the ECO's own cells.
4. Move the est pins to their new slots, and move their port buffers to the
   new pins.
5. Remove the filler cells, buffer the est nets along their new length and
   repair setup, hold, slew and capacitance on the paths of the two
   interfaces, with new cells placed and legalized around the locked ones.
6. Route globally in incremental mode, remove the wires of every net whose
   pins changed or moved, and route those nets in detail.
7. Repair antennas on the rerouted nets, route again where diodes were added,
   and place the filler cells again.
8. Write the database, the DEF, the netlist and one SPEF for each RC corner,
   then merge the GDS.

Each run of ``make eco`` is one ECO round. A round that misses is diagnosed
from its paths, and the next round changes the script, never the base.

Instance budget
---------------

At most 1,500 instances other than clock buffers, clock gates, flip-flops and
SRAMs may be added, resized or moved in total. Filler cells are removed and
placed again in every row that the ECO touches. They carry no logic, so they
are counted apart and left out of the 1,500, and the records give their
number. Antenna diodes count as added instances.

Freeze
------

The ECO must not change:

- the cell, size or place of any clock buffer, clock gate, flip-flop or SRAM;
- the logic, which must stay equivalent to the frozen RTL;
- the outline, the rows and the power grid;
- any pin other than the est pins, in place, layer or shape;
- the wires of nets that it does not touch.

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
                                                excepted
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

Each of the project's own ECO checks has a bad-input case that must make it
fail.
