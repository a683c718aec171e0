r01: repair buffers thrown out of the channels
==============================================

Run r01 placed the design with setup repair after repair_design, on the flow
of commit 7c2a59f with the repair added in the working tree. Its setup slack
at placement was worse after repair than before it:

::

    max displacement         1158.3 u
    wns max -3.62
    tns max -41.84

The cells that moved farthest were buffers from timing-driven global placement
and repair, dropped in a channel or over an SRAM beside it. They belong to no
placement group, and the legalizer keeps a region's rows for its members, so
it moved each buffer to the nearest free row outside every region, mostly in
the north band, up to 1.1 mm from its net::

    moved 1089.64 rebuffer1163 sg13g2_inv_1 (346.6, 205.7) -> (606.2, 1035.7)
    moved 1064.07 load_slew5390 sg13g2_buf_4 (2198.2, 204.1) -> (1973.3, 1043.3)

The fix, in commit 687e343, puts every cell without a group into the region
that holds it, or that lies within a halo's width of it, or, for a cell over
an SRAM, into the nearest region, before each legalization.

=========================  ===========================  ======================
Figure                     r01 (before)                 p01 (after)
=========================  ===========================  ======================
Setup slack, func (ns)     -3.62                        +0.646
Setup TNS, func (ns)       -41.84                       0.00
Largest legalizing move    1158 um                      201 um, then 16 um
Global-route overflow      16,780 tracks, 4.4% of die   1,077 tracks, 0.2%
=========================  ===========================  ======================

The first adoption, of cells inside a region only, gave +0.42 ns and 1,768
tracks over the reserve. Cells over an SRAM or in a halo still moved up to
700 um, and adopting them as well gave the figures of p01.
