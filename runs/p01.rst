p01: first placement
====================

Run p01 is the first full build from synthesis to placement, at commit
226d49b with LANES = 2 and the RTL of the working tree. ``make place timing
congestion check-floorplan pictures`` ran in 22 s on 4 threads.

The floorplan came out at a 2,472.00 x 1,236.06 um core with 124.74 um
channels and a 213.66 um north band (doc/floorplan.rst derives them). All 61
items of the floorplan check passed::

    check_floorplan: pass utilization: 54.85% against 54% (-0.5 to +2.5 points)
    check_floorplan: pass free_slots: 260 slots of 2.88 um east of the last pin, at least 70
    check_floorplan: pass chain_balance: clk_core chains of 631 632 632 631 632 632 632 flops
    check_floorplan: 61 checks, 0 failed

Timing at placement, slow corner, ideal clocks::

    timing: func clk_core max slack 0.646 ns from u_normalizer.select_data[16]$_DFF_P_/Q to u_normalizer.product_low[1][23]$_DFF_P_/D
    timing: func clk_core min slack -0.683 ns from u_bank4.bist_mask[1]$_DFF_P_/Q to u_bank4.u_sram.u_macro/A_BIST_BM[1]
    timing: func hclk max slack 6.571 ns from u_ahb.ahb_rdata[30]$_DFFE_PN0P_/Q to scan_out[7]
    timing: shift clk_core min slack 0.201 ns from err_data[25] to u_ingress.beat_data[25]$_DFF_P_/D

Global routing used 24.9% of the tracks. It put 1,077 tracks over the
router's reserve on 518 gcell edges, all with free tracks, and 0.2% of the die
over 100%. The tightest place (136%) is the east end of channel 2, at the far
end of the SRAM pin edge.

Not yet checked: hold, which waits for the clock tree (the misses at
placement are the SRAM inputs' hold time with ideal clocks), detailed routing,
and the sign-off checks.
