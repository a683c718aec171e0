# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, and the grid and wires only where asked
set wires $::env(PICTURE_WIRES)
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option [list Nets/Power $wires] \
    -display_option [list Nets/Ground $wires] \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    $::env(PICTURE_PNG)
