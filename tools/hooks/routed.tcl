# Checks of the detailed routes in laypnr

# Count opens, dead ends and rings of the wiring
check_wiring
