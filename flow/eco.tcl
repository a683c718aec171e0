# ECO revision of vce

source flow/setup.tcl
source flow/eco_setup.tcl
set stage_out $::env(STAGE_OUT)
set base_stem $::env(BASE_STEM)

# Read the base with its extracted wires
read_corner_views $timing_corners
read_db $base_stem.odb
read_built_constraints $::env(SDC_ECO_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_spefs $::env(BASE_SPEF_STEM) $timing_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_notes [note_instances $block]

# Report the port groups against the ECO budgets before any change
report_port_slack base

# Read the est pins of the base
set bus [read_port_list flow/neighbors/precoder.txt]
set bus_x {}
foreach name $bus {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength [$bterm getBPins]] != 1 || [llength $boxes] != 1} {
    error "eco: $name has more than one pin shape"
  }
  set box [lindex $boxes 0]
  set shape [list [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
  if {![info exists pin_shape]} {
    set pin_shape $shape
  } elseif {$shape ne $pin_shape} {
    error "eco: $name is not shaped like [lindex $bus 0]"
  }
  lappend bus_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
lassign $pin_shape pin_layer pin_width pin_y0 pin_y1
set pitch [expr {[lindex $bus_x 1] - [lindex $bus_x 0]}]
for {set index 1} {$index < [llength $bus_x]} {incr index} {
  if {[lindex $bus_x $index] - [lindex $bus_x $index-1] != $pitch} {
    error "eco: [lindex $bus $index] is off the slot pitch of the est pins"
  }
}

# Find the east end of the north edge's slot grid
# The last slot is the last one whose pin still lies inside the core's east edge.
set core [$block getCoreArea]
set slot_zero [lindex $bus_x 0]
set slot_last [expr {([$core xMax] - $pin_width / 2 - $slot_zero) / $pitch}]
set bus_first [expr {$slot_zero + ($slot_last - [llength $bus] + 1) * $pitch}]

# Keep the base's gap between interfaces east of the AHB-Lite pins
set ingress_first [pin_centre $block [lindex [read_port_list flow/neighbors/error_collector.txt] 0]]
set group_gap [expr {($ingress_first - [lindex $bus_x end]) / $pitch - 1}]
set ahb_east 0
foreach name [read_port_list flow/neighbors/fabric.txt] {
  set ahb_east [expr {max($ahb_east, [pin_centre $block $name])}]
}
puts [format "eco: est slots %d to %d, x %.2f to %.2f um, %d free slots past the AHB-Lite pins at x %.2f um" \
    [expr {($bus_first - $slot_zero) / $pitch}] $slot_last [expr {$bus_first / double($dbu)}] \
    [expr {($slot_zero + $slot_last * $pitch) / double($dbu)}] [expr {($bus_first - $ahb_east) / $pitch - 1}] \
    [expr {$ahb_east / double($dbu)}]]
if {$bus_first - $ahb_east < ($group_gap + 1) * $pitch} {
  error "eco: the est bus would come within $group_gap slots of the AHB-Lite pins"
}

# Check that no pin of that layer stands in the new slots
set slots_x0 [expr {$bus_first - $pitch / 2}]
set slots_x1 [expr {$slot_zero + $slot_last * $pitch + $pitch / 2}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer && [$box yMax] >= $pin_y0 &&
          [$box xMax] >= $slots_x0 && [$box xMin] <= $slots_x1} {
        error "eco: [$bterm getName] stands in the new est slots"
      }
    }
  }
}

# Note the base's filler cells, then take them out to give repair room
set base_fillers [note_fillers $block]
remove_fillers

# Mark everything outside the interface paths dont_touch for repair
# Repair may change only the cells between the interface ports and their first registers and
# the nets up to those registers, so that the clock tree, the registers and all other logic
# stay as the base has them.
set path_insts [dict create]
set path_nets [dict create]
foreach {group side ports} $eco_port_groups {
  set pending [lmap port [get_ports $ports] {[$block findBTerm [get_name $port]] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $path_nets [$net getName]]} continue
    dict set path_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($side eq "from" && ![$iterm isInputSignal]) || ($side eq "to" && ![$iterm isOutputSignal])} continue
      if {[stops_walk $inst]} continue
      dict set path_insts [$inst getName] 1
      foreach next [$inst getITerms] {
        if {($side eq "from" && [$next isOutputSignal]) || ($side eq "to" && [$next isInputSignal])} {
          if {[$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $path_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $path_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $path_insts] cells and [dict size $path_nets] nets on the interface paths, the rest held"

# Start an incremental global route, so that it follows every change below
global_route -start_incremental

# Move the est pins to the east end, in the precoder's order
set pin_height [expr {($pin_y1 - $pin_y0) / double($dbu)}]
set pin_y [expr {($pin_y0 + $pin_y1) / 2.0 / $dbu}]
set x $bus_first
foreach name $bus {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / double($dbu)}] $pin_y] \
      -pin_size [list [expr {$pin_width / double($dbu)}] $pin_height]
  set x [expr {$x + $pitch}]
}

# Move each est port buffer to its new pin, in the top row
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}
foreach name $bus {
  set bterm [$block findBTerm $name]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1} {
    error "eco: $name has [llength $buffers] cells on its port net, not one buffer"
  }
  set buffer [lindex $buffers 0]
  set x [expr {[pin_centre $block $name] - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x $top_row_y
  $buffer setPlacementStatus PLACED
}

# Remove the wires of the moved nets, so that repair buffers them by length
set rerouted [remove_changed_wires $block $base_notes $bus]

# Buffer the long est nets and repair the interface paths
# Every net is cut into segments of at most 600 um. The placement estimate gives these Metal5
# runs half the capacitance that extraction finds (0.13 against 0.25 fF/um at the slow corner),
# so repair alone left 1.5 mm on one flip-flop, over its 0.30 pF limit. 600 um of extracted
# wire is half that limit.
set max_wire_length 600
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Repair setup without taking those buffers out or rebuilding logic
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
legalize_changed $block $base_notes

# Route the changed nets again
set rerouted [lsort -unique [concat $rerouted [remove_changed_wires $block $base_notes $bus]]]
global_route -end_incremental
detailed_route -output_drc $stage_out/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_violations [check_antennas]

# Protect the gates that the new long wires reach, and route the diodes' nets
# Each reroute can break the rule on another long net, so this repeats up to three times.
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  set round_notes [note_instances $block]
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  legalize_changed $block $round_notes
  set rerouted [lsort -unique [concat $rerouted [remove_changed_wires $block $round_notes {}]]]
  global_route -end_incremental
  detailed_route -output_drc $stage_out/eco_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] \
      -verbose 1
  set antenna_violations [check_antennas]
  puts "eco: antenna round $round left $antenna_violations violations"
}
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations left after three rounds of repair"
}
run_hook routed

# Let go of the cells and nets held for repair
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Fill the rows again
# The base's fillers go back wherever no cell of the ECO stands, and only the gaps left beside
# the ECO's cells get new ones. Refilling every row instead would shift the fillers of each row
# that the ECO touches and change thousands of them.
set kept [restore_fillers $block $base_fillers]
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]

# Count the changes against the base
set counts [dict create added 0 resized 0 moved 0]
foreach inst [changed_instances $block $base_notes] {
  set name [$inst getName]
  if {![dict exists $base_notes $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $base_notes $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
}
set handle [open $stage_out/eco_drc.rpt]
set drc_report [read $handle]
close $handle
set drc_lines [regexp -all -line {^\s*violation type} $drc_report]
if {$drc_lines == 0 && [string trim $drc_report] ne ""} {
  error "eco: $stage_out/eco_drc.rpt holds lines that are not router violations"
}
puts [format "eco: %d added, %d resized, %d moved (filler cells aside), %d nets routed again, %d router violations, %d antenna violations" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [llength $rerouted] $drc_lines $antenna_violations]
puts [format "eco: %d filler cells added, %d removed" \
    [expr {$fillers - $kept}] [expr {[dict size $base_fillers] - $kept}]]

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog -remove_cells $fill_cells $stage_out/$design.v

# Extract the wires and report the port groups on them
# The database and DEF are written first, since extraction drops the router's patches.
write_corner_spefs $stage_out/$design
read_corner_spefs $stage_out/$design $timing_corners
report_port_slack eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
