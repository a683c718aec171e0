# Abstract of vce for chip integration

source flow/setup.tcl

read_views
read_db $::env(FINAL_DB)

# Block every layer that the block uses over the whole outline
# The chip reaches the signal pins only at the north and west edges and the supply pins only
# from TopMetal2, so no track inside the outline is left to its router.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
