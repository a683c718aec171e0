# Settings of revision B of vce

# The base's outline, which the spares must not grow
set fixed_core_size {2472.00 1236.06}

# Spare clusters within 150 um of every cell
# A cluster is four rows of at most 24 um, so its cells stand within 20 um of its centre, and
# the lattice keeps every point within 130 um of a centre.
set spare_reach 130.0
set spare_row_width 24.0
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_cluster {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 2
  sg13g2_nand2_1 3
  sg13g2_and2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 2
  sg13g2_inv_1 2
  sg13g2_buf_4 2
  sg13g2_antennanp 2
}

# Core reset tree, built at placement like the scan_en tree
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Repair on the routed wires as sign-off times them
set repair_on_corner_spefs 1

# Layers of the metal-only change, which keeps Via4 and everything above
set change_layers Metal2-Metal4
