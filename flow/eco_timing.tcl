# Timing of a final layout for the ECO records

source flow/setup.tcl
source flow/eco_setup.tcl
set stem $::env(STAGE_STEM)
set label $::env(TIMING_LABEL)

# Read the layout, its wires and the mode's constraints
# The wires are read before the constraints as well, so that the budgets count from the mean
# clock arrival on extracted wires, and again after them, since set_load comes later.
read_corner_views $timing_corners
read_db $stem.odb
read_corner_spefs $stem $timing_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
read_corner_spefs $stem $timing_corners

# Report the port groups and the worst slacks
report_port_slack $label
report_check_types -max_slew -max_capacitance -max_fanout -violators
