# Constraints of vce for chip integration, one mode

source flow/setup.tcl

# Read every corner with its own parasitics, so that each port budget refers to the register
# nearest the mean clock arrival at all three
set corners {slow typical fast}
read_corner_views $corners
read_db $::env(FINAL_DB)
read_corner_spefs $::env(FINAL_STEM) $corners

set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
