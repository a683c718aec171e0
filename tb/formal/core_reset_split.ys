# Core reset split sample netlist

# Flatten the harness with the slave and the core's side
prep -top core_reset_split_proof
flatten
opt -fast

# Map to single-bit gates and flip-flops, and fold enables into the data input
techmap
opt -fast
dffunmap
opt_clean
