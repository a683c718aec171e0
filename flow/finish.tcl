# Final database of vce

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_views
read_db $::env(ROUTED_DB)

# Fill the gaps in the rows with plain filler cells
# Decap cells are left out because they break the kit's Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog -remove_cells $fill_cells $stage_out/$design.v

# Extract the wires for the hand-off and the project's own timing checks
# The database and DEF are written first, since extraction drops the router's patches.
write_corner_spefs $stage_out/$design
