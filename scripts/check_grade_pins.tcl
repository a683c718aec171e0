# Pin and outline check of a speed grade against the base

set check_name check_grade_pins
source scripts/check_eco_common.tcl

set base [read_layout $::env(BASE_DEF)]
set grade [read_layout $::env(GRADE_DEF)]

# Compare the die and the core rows' extent
set base_die [$base getDieArea]
set grade_die [$grade getDieArea]
set base_outline [list [$base_die xMin] [$base_die yMin] [$base_die xMax] [$base_die yMax]]
set grade_outline [list [$grade_die xMin] [$grade_die yMin] [$grade_die xMax] [$grade_die yMax]]
set dbu [$base getDbUnitsPerMicron]
verdict [expr {$base_outline eq $grade_outline}] outline \
    [format "die %.2f x %.2f um, base %.2f x %.2f um" [expr {[$grade_die dx] / double($dbu)}] \
        [expr {[$grade_die dy] / double($dbu)}] [expr {[$base_die dx] / double($dbu)}] [expr {[$base_die dy] / double($dbu)}]]

# Check that the pin set is the base's
set base_shapes [pin_shapes $base]
set grade_shapes [pin_shapes $grade]
set added [lmap name [dict keys $grade_shapes] {expr {[dict exists $base_shapes $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $base_shapes] {expr {[dict exists $grade_shapes $name] ? [continue] : $name}}]
verdict [expr {![llength $added] && ![llength $removed]}] pin_set \
    "[dict size $grade_shapes] pins, [llength $added] added, [llength $removed] removed[examples [concat $added $removed]]"

# Check that every pin has the base's layer, place and shape
set moved {}
dict for {name boxes} $base_shapes {
  if {[dict exists $grade_shapes $name] && [dict get $grade_shapes $name] ne $boxes} {
    lappend moved $name
  }
}
verdict [expr {![llength $moved]}] pin_places \
    "[expr {[dict size $base_shapes] - [llength $moved]}] of [dict size $base_shapes] pins in the base's place, layer and shape[examples $moved]"

finish
