k01: revision B with two-row spare clusters
===========================================

The first layout of revision B put 94 clusters of 25 cells (32,917 um2) after
the first global placement, in two rows of up to 48 um around each lattice
point, with the lattice kept within 145 um. It ran from the working tree on
top of commit 5c12c25, into ``build/vce_b``, and reached GDS with no router
or antenna violation::

    spares: 94 clusters, 2350 cells, 32916.84 um2
    timing: routed slow clk_core max slack 1.293 ns
    timing: routed fast clk_core min slack 0.028 ns
    Design area 1755175 um^2 57% utilization.

The plan's review (design review, cases B1 and B2) then showed that a
48 um cluster leaves corner cells up to 166 um from a spare, past the 150 um
reach, and that one xnor2 and one and2 a cluster cannot serve the sixteen
lines of the quarter-turn change once its patch takes one form. The layout
was not signed off. Round k02 followed with four-row clusters and more of the
gates that the change needs.
