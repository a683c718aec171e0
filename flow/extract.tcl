# Extraction of a final layout

source flow/setup.tcl

read_views
read_db $::env(STAGE_DB)
write_corner_spefs $::env(SPEF_STEM) $::env(VIA_RESISTANCE)
