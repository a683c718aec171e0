# Settings of the 150 MHz speed grade of vce
#
# Sourced by flow/setup.tcl after the base's settings, when the build is made with GRADE=150.
# Only what differs from the 120 MHz base stands here; the reasons are in the floorplan
# document's section on the 150 MHz grade.

# The base's outline: die 2,491.20 x 1,251.18 um less the core margins
set fixed_core_size {2472.00 1236.06}

# SRAM clock lead at the slow corner
set sram_clock_lead 0.9

# Core reset tree, built at placement like the scan_en tree
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Give placement's timing the SRAM lead as a clock latency before the tree
set sram_lead_before_tree 1

# Read capture clocked later where the tree gives the SRAM less than its lead
set read_capture_buffer sg13g2_buf_2
set read_capture_most 8

# Repair on the routed wires as sign-off times them, with a little setup in hand
set repair_on_corner_spefs 1
set route_setup_margin 0.03

# Keep every input's first buffer within 50 um of its pin
set port_buffer_reach 50
