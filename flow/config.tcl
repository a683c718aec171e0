# Design and kit of vce

set design vce
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Views
# Take the technology and cell views that sign-off reads, which are OpenROAD's platform copies;
# its technology LEF differs from the kit's in its via rules and TopMetal1 pitch. Take the SRAM's
# Liberty from the kit, since the platform's copy gives A_DOUT a capacitance limit near zero.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${sram}_fast_1p32V_m55C.lib]
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_views/lib/${sram}_typ_1p20V_25C.lib]
set rc_rules $platform/IHP_rcx_patterns.rules
