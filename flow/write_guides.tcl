# Routing guides of a saved stage

source flow/setup.tcl

read_views
read_db $::env(STAGE_DB)
write_guides $::env(GUIDES)
