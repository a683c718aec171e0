t01: clock buffers pushed out of the channels
=============================================

Run t01 built the first clock tree on the placed design of run p02, with the
back-end flow in the working tree on commit 97b8948. The SRAM clock pins were
taken off clk_core, and the tree had a cluster size of 8, a cluster diameter
of 50 um and a skew bound of 0.15 ns. The placement regions of run p02 were
still in the database.

The tree came out far too late and uneven. Its insertion delay ran from 1.75
to 3.05 ns at the slow corner, with 1.3 ns of skew, a slowest clock edge of
867 ps at a register and 531 mm of clock wire. Tracing the latest register
showed the cause. Its clock gate stands in channel 0, but the gate's input and its
subtree were built in the first rows of the north band, about 270 um away
across the upper SRAM::

    trace u_bank1.sample_real[12]$_DFF_P_/CLK
      clkbuf_leaf_4_u_bank1__0066_    sg13g2_buf_4    ( 434.9, 1035.7) fanout  5 arr 2.996 slew 0.279
      clkbuf_0_u_bank1__0066_         sg13g2_buf_16   ( 369.1, 1039.5) fanout  6 arr 2.710 slew 0.076
      u_bank1.u_sample_gate.u_cell    sg13g2_slgcp_1  ( 357.6,  767.3) fanout  1 arr 2.303 slew 0.812
      clkbuf_leaf_13_clk_core         sg13g2_buf_8    ( 460.3, 1035.7) fanout  2 arr 1.502 slew 0.121

The legalizer keeps a region's rows for the region's members, which is why
the placement adopts repair buffers into the nearest region (run r01). The
tree's buffers belong to no region, so every buffer meant for a channel was
legalized into the nearest free rows, beyond the SRAM, and the gates drove
their subtrees across it.

The clock stage now drops the regions before it builds the tree. Every cell
is placed by then, and the later steps only legalize, so the units stay where
global placement put them. Commit 4084028 has the change.

==============================  ==============  ==============
Figure (slow corner, tree       t01, regions    Without the
only, before repair)            kept            regions
==============================  ==============  ==============
clk_core insertion delay        1.75 to 3.05    1.56 to 1.71
(ns)
clk_core skew (ns)              1.30            0.15
Slowest edge at a register      867             82
(ps)
Clock wire (mm)                 531             119
Clock buffers                   1,549           1,512
==============================  ==============  ==============

The tree builder's own summary lines of both trees are in
``tools/logs/t01_clock_tree.txt``. Timing after the tree was not repaired in
run t01, since the tree itself had to change first.
