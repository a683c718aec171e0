# Timing of a final layout at one corner, with its failing endpoints sorted into classes
#
# Reads a final database with the SPEF of the corner's RC, and a mode's constraints, and times
# the paths with the flow's timer. Every endpoint whose worst path has less slack than
# SLACK_BELOW ns is put into one class by its startpoint and endpoint, and each class is listed
# with its count and worst slack, and its worst path in full. Setup is sorted at the slow corner
# and hold at the fast corner. One corner is loaded per run, as sign-off does.

source flow/setup.tcl
set stem $::env(STAGE_STEM)
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)
set slack_below $::env(SLACK_BELOW)
set delay [expr {$corner eq "fast" ? "min" : "max"}]

read_corner_views [list $corner]
read_db $stem.odb
set spef ${stem}_$corner.spef
set ::clock_tree_built 1
if {[file exists $spef]} {
  read_spef -corner $corner $spef
  read_constraints $::env(SDC_FILES)
  read_spef -corner $corner $spef
} else {
  read_constraints $::env(SDC_FILES)
  set_wire_values
  estimate_parasitics -placement
  puts "grade: $stem has no SPEF, so wires are placement estimates"
}

# Name the class of a path from its two ends
# SRAM reads start at an SRAM's clock pin; SRAM inputs end at an SRAM pin; the core reset's
# recovery starts at its synchronizer; ports are told apart by their group of names; other
# register paths are named by the unit of the endpoint and the kind of register it is.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start direction] ne "" && [llength [get_ports -quiet $start_name]]}]
  set end_port [expr {[llength [get_ports -quiet $end_name]]}]
  if {$end_port} {
    regsub {\[.*} $end_name {} base
    return "output $base"
  }
  set end_inst [get_property [get_property $end instance] full_name]
  set end_cell [get_property [get_property $end instance] ref_name]
  set end_pin [get_property [get_property $end liberty_port] name]
  if {[string match RM_IHPSG13* $end_cell]} {
    regsub {\[.*} $end_pin {} end_pin
    return "SRAM input $end_pin"
  }
  if {$start_port} {
    regsub {\[.*} $start_name {} base
    return "input $base to [lindex [split $end_inst ./] 0]"
  }
  set start_cell [get_property [get_property $start instance] ref_name]
  if {[string match RM_IHPSG13* $start_cell]} {
    return "SRAM read to [lindex [split $end_inst ./] 0]"
  }
  if {$end_pin eq "RESET_B"} {
    set start_inst [get_property [get_property $start instance] full_name]
    return "reset from [lindex [split $start_inst ./] 0] (recovery or removal)"
  }
  regsub {(\\?\[[0-9]+\\?\])+} [lindex [split $end_inst ./] 1] {} register
  regsub {\$_.*} $register {} register
  return "register [lindex [split $end_inst ./] 0] $register"
}

# Sort the endpoints below the bar
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_below]
set classes [dict create]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 $slack $path]
  }
  lassign [dict get $classes $class] count failing worst worst_path
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  dict set classes $class [list $count $failing $worst $worst_path]
}

set failing [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
puts [format "grade: %s %s %s endpoints below %.3f ns: %d, failing: %d" $label $corner $delay $slack_below \
    [llength $paths] $failing]
set order [lsort -real -index 1 [lmap {class entry} $classes {list $class [lindex $entry 2]}]]
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $classes $class] count failing worst path
  puts [format "grade: %s %s %s class %-48s endpoints %5d  failing %5d  worst %7.3f ns  from %s to %s" $label \
      $corner $delay "{$class}" $count $failing $worst [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
}
foreach item $order {
  set class [lindex $item 0]
  lassign [dict get $classes $class] count failing worst path
  puts "grade: worst path of class {$class}"
  report_checks -path_delay $delay -to [get_property $path endpoint] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
}
puts [format "grade: %s %s worst setup %.3f ns, worst hold %.3f ns, setup tns %.3f ns" $label $corner \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
