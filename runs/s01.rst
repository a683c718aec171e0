s01: lane count
===============

The first synthesis of the full RTL sets LANES, the top's parameter, to the
value whose cell count comes nearest the requirements' 31,000 cells. Both
values were synthesized from the same sources with ``-parameter LANES=n``,
the functional and scan constraints and the script of commit 5d9702f.

=================================  ===========  ===========
Figure                             LANES = 1    LANES = 2
=================================  ===========  ===========
Standard cells                     19,435       21,084
Without buffers and ties           18,284       19,861
Flops                              4,472        4,496
Clock gates                        40           40
Synthesis slack estimate (ns)      +0.02        +0.03
=================================  ===========  ===========

LANES = 2 comes nearer 31,000 and is the planned value, so the Makefile
builds it. Both counts stay below the plan. The clock tree, the hold delay
cells and the port buffers are not in a synthesized netlist, and placement
already adds about 3,600 cells (24,705 in run p01).

The RTL was still changing when these runs were made. An earlier build of the
same day gave 18,286 and 19,965 cells, so the counts move by about 1,100 cells
as the units are finished, and the choice of LANES does not.
