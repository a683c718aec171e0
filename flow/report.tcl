# Timing of a saved stage

source flow/setup.tcl
set mode $::env(TIMING_MODE)

read_views
read_db $::env(STAGE_DB)
read_constraints $::env(SDC_FILES)
model_sram_clock_lead
set_wire_values
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
estimate_parasitics -placement

# Report the worst paths of each clock, then the totals
puts "timing: mode $mode, slow corner, placement parasitics"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
foreach clock {clk_core hclk} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "timing: $mode $clock $delay no path"
      continue
    }
    puts [format "timing: %s %s %s slack %.3f ns from %s to %s" $mode $clock $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
