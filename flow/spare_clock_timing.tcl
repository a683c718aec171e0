# Timing of the spare flops with their gates' enables high

source flow/setup.tcl
set corner $::env(TIMING_CORNER)

# Read the final layout at one corner with its extracted wires
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(STAGE_STEM).def
read_spef $::env(STAGE_STEM)_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

# Open every spare clock gate, as a metal-only change that re-ties its enable would
set gates [get_pins -quiet spare_gate*/GATE]
if {![llength $gates]} {
  error "spare_timing: no spare clock gates"
}
set_case_analysis 1 $gates
puts "spare_timing: $corner: [llength $gates] spare clock gates opened"

# Give the late clock arrival at a register clock pin
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Compare the spare flops' clock arrival with the other registers'
set spare {}
set others {}
foreach pin [get_pins -quiet */CLK] {
  set inst [get_cells -of_objects $pin]
  if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
  set time [arrival [get_full_name $pin]]
  if {$time eq ""} {
    error "spare_timing: no clock at [get_full_name $pin]"
  }
  if {[string match spare* [get_full_name $inst]]} {
    lappend spare $time
  } else {
    lappend others $time
  }
}
set spare [lsort -real $spare]
set others [lsort -real $others]
puts [format "spare_timing: %s: clk_core at %d spare flops %.3f to %.3f ns, at %d other registers %.3f to %.3f ns" \
    $corner [llength $spare] [lindex $spare 0] [lindex $spare end] [llength $others] [lindex $others 0] [lindex $others end]]

# Time the paths into and out of the spare flops, and the gates' own checks
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -through [get_pins spare*_sdf*/*] -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "spare_timing: %s: worst %s path through a spare flop %.3f ns from %s to %s" $corner $delay \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts "spare_timing: $corner: no $delay path through a spare flop"
  }
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  puts [format "spare_timing: %s: worst %s path of the block %.3f ns" $corner $delay [get_property $worst slack]]
  if {[get_property $worst slack] < 0} {
    puts "spare_timing: $corner: FAIL, $delay slack below zero with the spare gates open"
  }
}
puts "spare_timing: $corner: done"
