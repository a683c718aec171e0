# Timing of a final layout on its extracted wires

source flow/setup.tcl
set stem $::env(STAGE_STEM)

read_corner_views $timing_corners
read_db $stem.odb
read_corner_spefs $stem $timing_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
read_corner_spefs $stem $timing_corners
report_corner_slack $::env(TIMING_LABEL)
