# Settings of revision C of vce

# Revision B's settings, then what the power and area recovery changes
source flow/revision_b.tcl

# Wire estimates and route repair on the vias as sign-off extracts them
set estimate_via_resistance lef
set repair_via_resistance lef

# Spare flops behind a clock gate for each part of a spare area
# Each gate's enable comes from a spare scan register whose D is a tie-low cell, so the gate is
# closed in the functional mode and passes the clock in scan shift. A metal-only change opens it
# by re-tying that D.
set spare_clock_gate sg13g2_slgcp_1
set spare_gate_span 800.0

# Clock tree of fuller leaf clusters, with the smaller buffer for light leaves
set clock_cluster_diameter 100
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clock lead for the SRAM inputs' hold at the slow corner
set sram_clock_lead 0.8

# Slew and capacitance margin until route repair, in percent
set early_repair_margin 10

# Power recovery on the routed wires, keeping this setup slack
set route_power_recovery 100
set route_power_margin 0.3

# Tie cells shared by neighbouring SRAM pins, at most eight within 90 um
set sram_tie_fanout 8
set sram_tie_span 90.0

# Planned trees for every reset net of more than 16 RESET_B pins
# A 24-pin reset net across the banks was left to repair in round c02, which strung 35
# buffers along it and missed the reset's 10 ns budget in scan shift.
set reset_tree_least_pins 16
