# vce 150 MHz speed grade, synthesis only

# SRAM clock lead
# The layout clocks each SRAM 0.9 ns ahead of its bank's registers (sram_clock_lead in
# flow/grade_150.tcl), which takes that much from every path into an SRAM. Synthesis sees ideal
# clocks and no derate, so it is given the lead plus 0.3 ns, the 5% late derate of a 6 ns
# accumulate path, to build the adders ahead of A_DIN for the time that sign-off allows them.
set_clock_latency -1.2 [get_pins {u_bank*/u_sram.u_macro/A_CLK u_bank*/u_sram.u_macro/A_BIST_CLK}]
