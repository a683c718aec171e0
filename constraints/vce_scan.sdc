# vce scan ports

# Tester share of the period
# This file follows the mode file, which sets the clocks and holds scan_en and scan_mode. The
# tester takes half of each period at the functional rates and a quarter of the 40 ns shift period.
set core_period [get_property [get_clocks clk_core] period]
set bus_period [get_property [get_clocks hclk] period]
if {$core_period < 40.0} {
    set tester_share 0.5
} else {
    set tester_share 0.25
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# clk_core: scan controls and chains 0 to 6
set core_budget [expr {$tester_share * $core_period}]
set core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# hclk: chain 7
set bus_budget [expr {$tester_share * $bus_period}]
set_input_delay {*}$bus_edge -max $bus_budget [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max $bus_budget [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[7]}]
