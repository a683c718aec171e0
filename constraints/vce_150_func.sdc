# vce functional mode, 150 MHz speed grade

# Clocks
# Hand the period to the base's file, which derives the BIST budget and the crossing and reset
# bounds from it.
set grade_core_period 6.667

# Everything else as in the base
source constraints/vce_func.sdc
