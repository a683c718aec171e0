k02: four-row clusters, and an SRAM on a clock gate
===================================================

Round k02 built clusters of 27 cells in four rows of at most 24 um, with the
lattice within 130 um, and a mix of three nand2, two and2, one xor2 and two
xnor2 a cluster. The flow placed 114 clusters (3,078 cells, 41,782 um2) and
routed clean, with +1.186 ns of setup at the slow corner and +0.020 ns of
hold at the fast corner on the flow's own extraction.

Two checks then found the same fault. The patch script's comparison named
``u_bank1.u_sram.u_macro`` as changed: its A_CLK and A_BIST_CLK came from the
output of bank 1's read capture clock gate. The released testbench on the
netlist lost bank 1's sums in the pass (10 of 11 runs failed). The clock
stage hangs each SRAM on the clk_core tree net whose arrival best gives the
SRAM's lead, and it collected the tree's nets through clock gates as well as
buffers. On this placement the gated net near bank 1 won::

    u_bank1_sram_clock <- sg13g2_buf_8 u_bank1_sram_clock_buffer
    u_bank1._0065_ <- sg13g2_slgcp_1 u_bank1.u_capture_gate.u_cell

The collection now follows buffers only. No released layout had taken a
gated net (every SRAM of vce, vce_eco and vce_150 hangs on a clknet of the
free tree), and their final DEFs are unchanged by the fix. Round k03 rebuilt
revision B with it.
