# Design and kit of vce

set design vce
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram.lef
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
