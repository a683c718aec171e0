# Timing repair of the routed vce on extracted wires

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_corner_views $timing_corners
read_db $::env(ROUTED_DB)
read_built_constraints $::env(SDC_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_out/routed.spef
read_spef $stage_out/routed.spef
report_corner_slack routed

# Repair the paths that miss and route the changed nets again
# Extraction drops the router's patches from the database in memory, so a clean layout is
# passed on as the router wrote it, and a repaired one is written before it is extracted.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route_repair: worst setup slack %.3f ns, worst hold slack %.3f ns on extracted wires" $setup_slack $hold_slack]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts "route_repair: nothing to repair"
  foreach extension {odb def} {
    set copy $stage_out/$design.$extension
    file copy -force [file rootname $::env(ROUTED_DB)].$extension $copy
    file mtime $copy [clock seconds]
  }
  exit
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_out/repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas
run_hook routed
write_db $stage_out/$design.odb
write_def $stage_out/$design.def

# Report the repaired layout
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_out/routed.spef
read_spef $stage_out/routed.spef
report_corner_slack route_repair
