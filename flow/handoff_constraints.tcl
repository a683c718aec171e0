# Constraints of vce for chip integration, one mode

source flow/setup.tcl

# Read every corner, so that each port budget refers to the register nearest the mean clock
# arrival at all three
read_corner_views {slow typical fast}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
