# Placement of vce

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
set stage_out $::env(STAGE_OUT)

read_views
read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC_FUNC)
model_sram_clock_lead
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Spread the cells once, then stitch the chains by place
global_placement -density $place_density -pad_left 1 -pad_right 1
if {[info exists spare_cluster]} {
  insert_spare_cells
}
stitch_scan_chains

# Place again with the chains, timing-driven
# The placer's own repairs are kept out of the netlist, because they left thousands of rebuffer
# cells on the tie and reset nets and strung scan_en into chains, which the repairs below do
# with fewer cells. scan_en stays dont_touch until its own tree is built.
set_dont_touch [get_nets scan_en]
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -incremental \
    -keep_resize_below_overflow 0

# Build the scan_en tree on the final places, and the core reset tree where the grade asks
build_scan_enable_tree
if {[info exists reset_tree_fanout]} {
  build_reset_tree
}
global_connect
adopt_loose_cells
detailed_placement

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design_early
if {[info exists sram_tie_fanout]} {
  share_sram_ties $sram_tie_fanout $sram_tie_span
}
adopt_loose_cells
detailed_placement

# Mend setup only, since hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
adopt_loose_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog $stage_out/$design.v
