# vce scan shift mode, 150 MHz speed grade

# Scan shift runs at 25 MHz in every grade, so the grade takes the base's shift constraints.
source constraints/vce_shift.sdc
