# vce functional mode

# Clocks
# A grade's file sets grade_core_period and then sources this file. Take the period from it and
# unset it, so that the base's period holds when this file is read again in the same session.
set core_period 8.333
if {[info exists grade_core_period]} {
    set core_period $grade_core_period
    unset grade_core_period
}
set bus_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan shift and test mode off, since together they select the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive every input, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 20 fF (the Liberty unit is pF)
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# clk_core: error ingress
set err_inputs [get_ports {err_data[*] err_victim[*] err_tone[*] err_sym[*] err_scale[*] err_last err_valid}]
set_input_delay {*}$core_edge -max 3.0 $err_inputs
set_input_delay {*}$core_edge -min 0.0 $err_inputs
set_output_delay {*}$core_edge -max 3.4 [get_ports err_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports err_ready]

# clk_core: estimate egress
set est_outputs [get_ports {est_data[*] est_tag[*] est_valid}]
set_output_delay {*}$core_edge -max 3.4 $est_outputs
set_output_delay {*}$core_edge -min 0.0 $est_outputs
set_input_delay {*}$core_edge -max 3.0 [get_ports est_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports est_ready]

# clk_core: BIST port
set bist_budget [expr {0.5 * $core_period}]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_outputs [get_ports {bist_ready bist_dout[*]}]
set_input_delay {*}$core_edge -max $bist_budget $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max $bist_budget $bist_outputs
set_output_delay {*}$core_edge -min 0.0 $bist_outputs

# hclk: AHB-Lite
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_mastlock ahb_ready ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp ahb_irq}]
set_input_delay {*}$bus_edge -max 9.0 $ahb_inputs
set_input_delay {*}$bus_edge -min 0.0 $ahb_inputs
set_output_delay {*}$bus_edge -max 9.0 $ahb_outputs
set_output_delay {*}$bus_edge -min 0.0 $ahb_outputs

# hclk: bus reset
# hresetn is released on an hclk edge by the fabric and reaches the flip-flops without a
# synchronizer, so it is timed like an AHB input and its recovery and removal are checked.
set_input_delay {*}$bus_edge -max 9.0 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]

# Crossings between clk_core and hclk
# The clocks are asynchronous. Every crossing is a two-stage synchronizer or held data that one
# qualifies, so only a bound of one core period is kept and hold is not checked across them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core reset
# rst_core_n is asynchronous and reaches only reset synchronizers, which retime its release.
# Bound its assertion to one core period and leave out hold, which has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]
