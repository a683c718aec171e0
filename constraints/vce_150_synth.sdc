# vce 150 MHz speed grade: synthesis only
#
# The layout clocks each SRAM ahead of its bank's registers (the SRAM clock lead of the grade's
# settings), which moves the SRAM inputs' setup checks that much earlier. Synthesis sees ideal
# clocks, so it is told of the lead here, and builds the accumulate adders ahead of the SRAM
# data inputs for the shorter time. The lead is 0.9 ns at the slow corner.
set_clock_latency -0.9 [get_pins {u_bank*/u_sram.u_macro/A_CLK u_bank*/u_sram.u_macro/A_BIST_CLK}]
