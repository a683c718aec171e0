# Power grid of vce

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $tm1_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
