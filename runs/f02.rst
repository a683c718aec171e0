f02: later read capture and route repair on sign-off's wires
=============================================================

Round f02 built the grade to GDS with the fixes of round f01 (commit 21c3fd8):
a synthesis lead of 1.2 ns, buffers ahead of each bank's capture gate until
the read_data registers lead the SRAM by 0.9 ns, and a built tree for each
core reset net. Global routing left 1 track of overflow on 1 gcell edge, and
every class met at global route but one scan output (-0.003 ns), so the round
was routed.

Clock stage
-----------

The west banks' SRAMs found a tree net near the clock port, which is on the
west edge, and came out with 1.34 ns of lead. The six others got 0.75 to
0.78 ns from the tree and four sg13g2_buf_2 each ahead of the capture gate::

    clock: u_bank0 slow registers 1.728 ns, SRAM 0.391 ns, lead 1.338 ns, read capture lead 1.364 ns
    clock: u_bank4 slow registers 1.927 ns, SRAM 1.152 ns, lead 0.775 ns, read capture lead 1.001 ns
    clock: u_bank4 fast registers 0.890 ns, SRAM 0.551 ns, lead 0.339 ns, read capture lead 0.433 ns

The reset trees have 86 buffers in four levels (582 loads) and 33 in three
(220 loads).

Route repair
------------

On the first routed layout the flow's route repair saw +0.177 ns at scan_out[2]
and left it, where timing as sign-off does gave -0.003 ns. The flow had counted
the port budgets from clock arrivals taken before any wire was read, and timed
the slow corner on nominal wire capacitance. For the grade, route repair now
writes each RC corner's SPEF, reads the constraints again once the wires are
in, and keeps 30 ps of setup in hand (commit 21c3fd8). It then saw -0.006 ns
of setup and -0.034 ns of hold, and repaired both.

Result
------

On the final layout, timed with ``flow/grade_timing.tcl`` and ``make
sram-report`` on the extracted wires of each RC corner:

==================================  =================  =================
Figure                              Slow corner        Fast corner
==================================  =================  =================
Worst setup                         +0.136 ns          +1.95 ns
Worst hold                          +0.196 ns          +0.047 ns
SRAM reads                          +0.216 to +0.549   n/a
A_DIN from any register             +0.286 to +0.926   +0.149 to +0.343
Read plus read_data to A_DIN loop   +1.59 to +1.81     n/a
SRAM input hold                     n/a                +0.146 to +0.202
==================================  =================  =================

The layout holds 26,990 placed cells (base 27,054) and 733 hold buffers (base
1,149). Sign-off's run of the whole configuration on this layout passed 29
checks, DRC (0 markers) and LVS among them, with setup +0.215 ns at the slow
corner and hold +0.049 ns at the fast corner. It failed only ``record``,
because ``runs/signoff.csv`` had no row for vce_150 yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vce_150: run once with --record, and commit it
    SIGNOFF FAIL vce_150 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project's checks on f02 passed but two: the hand-off read-back expected
the base's 8.333 ns period (fixed in commit 773b16b), and the port model check
found scan_in[3]'s setup and hold 26 ps apart between model and layout,
against 20 ps allowed.

Diagnosis and fix for f03
-------------------------

Placement's setup repair had put scan_in[3]'s only buffer 1.47 mm from its
west pin, and buffer_ports, which runs at the clock stage, leaves an input that
already drives a buffer. The port drove 0.196 pF of wire, which the model
gives as a pin capacitance and the layout as a distributed net. The clock stage
now places a dont_touch sg13g2_buf_4 at every input pin whose only load stands
over 50 um away (commit b6b1c21).
