# vce functional mode, ECO revision

# Base constraints
source constraints/vce_func.sdc

# clk_core: error ingress, ECO budgets
# Each replaces the base's -max delay on the same ports and clock edge, and the -min delays stay.
set_input_delay {*}$core_edge -max 3.75 $err_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports err_ready]

# clk_core: estimate egress, ECO budgets
set_output_delay {*}$core_edge -max 4.2 $est_outputs
set_input_delay {*}$core_edge -max 3.75 [get_ports est_ready]
