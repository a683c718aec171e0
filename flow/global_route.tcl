# Global routing of vce

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_corner_views $timing_corners
read_db $::env(CLOCK_DB)
read_built_constraints $::env(SDC_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Route on the gcell grid, which stops on overflow
global_route -congestion_report_file $stage_out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route_first

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design_early
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Protect the gates that long wires reach
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas

# Report the result
estimate_parasitics -global_routing
report_corner_slack global_route
report_design_area

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
