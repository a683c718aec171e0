# Detailed routing of vce

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_corner_views $timing_corners
read_db $::env(GLOBAL_ROUTE_DB)
read_built_constraints $::env(SDC_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks along the global routes
detailed_route -output_drc $stage_out/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas
run_hook routed

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
