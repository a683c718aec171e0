# Global routing of a saved stage

source flow/setup.tcl

read_views
read_db $::env(STAGE_DB)
read_constraints $::env(SDC_FILES)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file [file dirname $::env(STAGE_DB)]/congestion.rpt -allow_congestion -verbose
