# Timing of the change's own paths on its final layout, one corner

source flow/setup.tcl
set stem $::env(STAGE_STEM)
set corner $::env(TIMING_CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Read the layout with its extracted wires
read_corner_views [list $corner]
read_db $stem.odb
read_spef -corner $corner ${stem}_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
read_spef -corner $corner ${stem}_$corner.spef

# Find the spare flop that holds qmap and the changed quadrant registers
set qmap ""
set handle [open $::env(CHANGE_LOG)]
foreach line [split [read $handle] \n] {
  regexp {^change: (\S+) holds u_regs\.qmap$} $line -> qmap
}
close $handle
set quadrants {}
set handle [open $::env(CHANGED_LIST)]
foreach line [split [read $handle] \n] {
  if {[regexp {^changed (u_pilot\.quadrants\S+) D$} $line -> name]} {
    lappend quadrants $name
  }
}
close $handle
if {$qmap eq "" || [llength $quadrants] != 16} {
  error "change_paths: found qmap on '$qmap' and [llength $quadrants] quadrant registers, expected 16"
}

# Give the pins of registers by their names
proc register_pins {names pin} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]/$pin]
    if {[llength $found] != 1} {
      error "change_paths: no pin $name/$pin"
    }
    lappend pins $found
  }
  return $pins
}

# Report the worst path of one group
proc report_group {label direction pins} {
  global corner delay
  set path [lindex [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "change_paths: no $delay path $label"
  }
  puts [format "change_paths: %s %s %s slack %.3f ns from %s to %s" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $delay $direction $pins -format full_clock_expanded -fields {slew cap fanout}
}

puts "change_paths: qmap on $qmap, [llength $quadrants] quadrant registers, $corner corner, ${stem}_$corner.spef"
report_group "into qmap" -to [register_pins [list $qmap] D]
report_group "from qmap" -from [register_pins [list $qmap] CLK]
report_group "into the quadrant registers" -to [register_pins $quadrants D]
report_group "from the quadrant registers" -from [register_pins $quadrants CLK]
