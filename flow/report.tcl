# Timing of a saved stage

source flow/setup.tcl
set mode $::env(TIMING_MODE)

read_views
read_db $::env(STAGE_DB)
read_constraints $::env(SDC_FILES)
set_wire_values
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
estimate_parasitics -placement

# Report the worst paths of each clock, then the totals
puts "timing: mode $mode, slow corner, placement parasitics"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
foreach clock {clk_core hclk} {
  puts "timing: $mode $clock setup [format %.3f [sta::worst_slack_cmd max]]"
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
