# Final database of the metal-only change of vce

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_views
read_def $::env(SPLICED_DEF)
check_placement -verbose
check_antennas -report_file $stage_out/antenna.rpt
report_design_area

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog -remove_cells $fill_cells $stage_out/$design.v

# Extract the wires for the project's own checks
write_corner_spefs $stage_out/$design
