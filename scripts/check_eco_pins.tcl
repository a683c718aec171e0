# Pin check of the ECO layout

set check_name check_eco_pins
source scripts/check_eco_common.tcl

set base [read_layout $::env(ECO_BASE_DEF)]
set eco [read_layout $::env(ECO_DEF)]
set dbu [$base getDbUnitsPerMicron]
set pitch [expr {round($north_pin_pitch * $dbu)}]

set base_shapes [pin_shapes $base]
set eco_shapes [pin_shapes $eco]
set bus [port_list [expr {[info exists ::env(PORT_LIST)] ? $::env(PORT_LIST) : "flow/neighbors/precoder.txt"}]]

# Check that no pin was added or removed
set base_names [lsort [dict keys $base_shapes]]
set eco_names [lsort [dict keys $eco_shapes]]
set added [lmap name $eco_names {expr {[dict exists $base_shapes $name] ? [continue] : $name}}]
set removed [lmap name $base_names {expr {[dict exists $eco_shapes $name] ? [continue] : $name}}]
set strays [lmap name $bus {expr {[dict exists $base_shapes $name] ? [continue] : $name}}]
verdict [expr {![llength $added] && ![llength $removed] && ![llength $strays]}] pin_set \
    "[llength $eco_names] pins, [llength $added] added, [llength $removed] removed, [llength $strays] of the precoder's list missing[examples [concat $added $removed $strays]]"

# Check that every pin outside the bus kept its place, layer and shape
set moved {}
set kept 0
foreach name $base_names {
  if {$name in $bus || ![dict exists $eco_shapes $name]} continue
  if {[dict get $base_shapes $name] eq [dict get $eco_shapes $name]} {
    incr kept
  } else {
    lappend moved $name
  }
}
verdict [expr {![llength $moved]}] other_pins \
    "$kept pins outside the estimate bus as the base placed them, [llength $moved] changed[examples $moved]"

# Check each bus pin against its base shape
set bus_x [dict create]
set misshapen {}
foreach name $bus {
  if {![dict exists $base_shapes $name] || ![dict exists $eco_shapes $name]} continue
  set base_boxes [dict get $base_shapes $name]
  set eco_boxes [dict get $eco_shapes $name]
  if {[llength $base_boxes] != 1 || [llength $eco_boxes] != 1} {
    lappend misshapen "$name ([llength $eco_boxes] shapes)"
    continue
  }
  lassign [lindex $base_boxes 0] base_layer base_x0 base_y0 base_x1 base_y1
  lassign [lindex $eco_boxes 0] layer x0 y0 x1 y1
  if {$layer ne $base_layer || $layer ne $north_pin_layer || $y0 != $base_y0 || $y1 != $base_y1 ||
      $x1 - $x0 != $base_x1 - $base_x0} {
    lappend misshapen [format "%s (%s, %.2f x %.2f um)" $name $layer [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    continue
  }
  dict set bus_x $name [expr {($x0 + $x1) / 2}]
}
verdict [expr {![llength $misshapen]}] bus_shape \
    "[dict size $bus_x] of [llength $bus] bus pins on $north_pin_layer with the base's shape and height[examples $misshapen]"
if {[dict size $bus_x] != [llength $bus]} {
  finish
}

# Find the base's slot grid on the north edge
set die [$base getDieArea]
set north_x {}
foreach name $base_names {
  lassign [lindex [dict get $base_shapes $name] 0] layer x0 y0 x1 y1
  if {$layer eq $north_pin_layer && $y1 == [$die yMax]} {
    lappend north_x [expr {($x0 + $x1) / 2}]
  }
}
set north_x [lsort -integer $north_x]
set slot_first [lindex $north_x 0]
set off_grid [llength [lmap x $north_x {expr {($x - $slot_first) % $pitch ? $x : [continue]}}]]
set slot_last [expr {$slot_first + (([$die xMax] - round($core_margin_x * $dbu) - $slot_first) / $pitch) * $pitch}]
verdict [expr {[llength $north_x] > 0 && $off_grid == 0}] base_slots \
    [format "%d north pins of the base on slots of %.2f um from x %.2f to %.2f um, %d off the grid" \
        [llength $north_x] $north_pin_pitch [expr {$slot_first / double($dbu)}] [expr {$slot_last / double($dbu)}] $off_grid]

# Check the bus order, west to east
set by_x [lsort -integer -index 1 [lmap name $bus {list $name [dict get $bus_x $name]}]]
set order [lmap entry $by_x {lindex $entry 0}]
set first_difference -1
for {set index 0} {$index < [llength $bus]} {incr index} {
  if {[lindex $order $index] ne [lindex $bus $index]} {
    set first_difference $index
    break
  }
}
verdict [expr {$first_difference < 0}] bus_order [expr {$first_difference < 0 ? "[llength $bus] pins west to east in the precoder's order" : \
    "position $first_difference from the west holds [lindex $order $first_difference], expected [lindex $bus $first_difference]"}]

# Check that the base placed the bus in the same order, so that an edited port list fails
set base_by_x [lsort -integer -index 1 [lmap name $bus {
  lassign [lindex [dict get $base_shapes $name] 0] layer x0 y0 x1 y1
  list $name [expr {($x0 + $x1) / 2}]
}]]
set base_order [lmap entry $base_by_x {lindex $entry 0}]
verdict [expr {$base_order eq $bus}] base_order [expr {$base_order eq $bus ? \
    "the base's bus pins run west to east in the port list's order" : \
    "the base's bus pins run in another order than the port list"}]

# Check that the bus fills consecutive slots of the base's grid
set gaps {}
for {set index 1} {$index < [llength $by_x]} {incr index} {
  lassign [lindex $by_x $index-1] west_name west_x
  lassign [lindex $by_x $index] name x
  if {$x - $west_x != $pitch} {
    lappend gaps [format "%s %.2f um east of %s" $name [expr {($x - $west_x) / double($dbu)}] $west_name]
  }
}
set bus_west [lindex $by_x 0 1]
set bus_east [lindex $by_x end 1]
set on_grid [expr {($bus_west - $slot_first) % $pitch == 0}]
verdict [expr {![llength $gaps] && $on_grid}] bus_pitch \
    [format "%d steps of %.2f um expected, %d differ, westmost pin %s the base's slot grid%s" [expr {[llength $bus] - 1}] \
        $north_pin_pitch [llength $gaps] [expr {$on_grid ? "on" : "off"}] [examples $gaps]]

# Check that the bus lies east of every AHB-Lite pin
set ahb_east 0
foreach name [port_list flow/neighbors/fabric.txt] {
  if {![dict exists $eco_shapes $name]} continue
  lassign [lindex [dict get $eco_shapes $name] 0] layer x0 y0 x1 y1
  set ahb_east [expr {max($ahb_east, $x1)}]
}
set bus_west_edge [tcl::mathfunc::min {*}[lmap name $bus {lindex [dict get $eco_shapes $name] 0 1}]]
verdict [expr {$bus_west_edge > $ahb_east}] bus_past_ahb \
    [format "westmost bus pin edge at x %.2f um, eastmost AHB-Lite pin edge at x %.2f um" \
        [expr {$bus_west_edge / double($dbu)}] [expr {$ahb_east / double($dbu)}]]

# Check that the bus ends in the last slot of the north edge
verdict [expr {$bus_east == $slot_last}] bus_east_end \
    [format "%s at x %.2f um, last slot at x %.2f um, %.2f um short of it" [lindex $by_x end 0] \
        [expr {$bus_east / double($dbu)}] [expr {$slot_last / double($dbu)}] [expr {($slot_last - $bus_east) / double($dbu)}]]
puts [format "check_eco_pins: bus from %s at x %.2f um to %s at x %.2f um" [lindex $by_x 0 0] \
    [expr {$bus_west / double($dbu)}] [lindex $by_x end 0] [expr {$bus_east / double($dbu)}]]

finish
