# vce scan shift mode

# Clocks
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan shift and test mode on, since together they select the shift mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive every input, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 20 fF (the Liberty unit is pF)
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]
set tester_budget [expr {0.25 * $shift_period}]

# clk_core: error ingress, estimate egress and BIST port
set core_inputs [get_ports {err_data[*] err_victim[*] err_tone[*] err_sym[*] err_scale[*] err_last err_valid est_ready bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set core_outputs [get_ports {err_ready est_data[*] est_tag[*] est_valid bist_ready bist_dout[*]}]
set_input_delay {*}$core_edge -max $tester_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $tester_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# hclk: AHB-Lite and bus reset
set bus_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_mastlock ahb_ready ahb_wdata[*] hresetn}]
set bus_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp ahb_irq}]
set_input_delay {*}$bus_edge -max $tester_budget $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max $tester_budget $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Crossings between clk_core and hclk
# The tester runs both clocks at 40 ns without a fixed phase, and no chain crosses between them.
# The functional crossings keep the bound of one tester budget and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $tester_budget
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $tester_budget
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core reset
# rst_core_n is asynchronous, and with scan_mode high it bypasses its synchronizer and reaches
# every clk_core flip-flop. Bound it to one tester budget and leave out hold.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $tester_budget
set_false_path -hold -from [get_ports rst_core_n]
