# Settings of the small-outline derivative vce_s

# Revision B's settings, then what the slot changes
source flow/revision_b.tcl

# The largest core in the 2,300 x 1,150 um slot with the base's margins
set fixed_core_size {2280.48 1134.00}

# Cells with scan flops, spares and SRAMs over that core before any repair
# Only the floorplan check reads it, since the slot fixes the outline. The base's allowance of
# 2.5 points for the first repairs is 76,389 um2, which is 2.95 points of this core.
set target_utilization 0.6505
set utilization_window {0.5 2.95}

# North band for the 97 BIST nets that run along its west end, at the mouths' track share
set band_min_height 64.26

# BIST port in the band's 96.48 um stretch of the west edge
set bist_pin_pitch 0.84

# Wire estimates and route repair on the vias as sign-off extracts them
set estimate_via_resistance lef
set repair_via_resistance lef
