# Stand-in ECO pin move

source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($north_pin_pitch * $dbu)}]

# Find the first and last slot of the north edge
set slot_first [$die xMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $north_pin_layer && [$box yMax] == [$die yMax]} {
        set slot_first [expr {min($slot_first, ([$box xMin] + [$box xMax]) / 2)}]
      }
    }
  }
}
set slot_last [expr {$slot_first + (([$die xMax] - round($core_margin_x * $dbu) - $slot_first) / $pitch) * $pitch}]

# Move the estimate bus into the last slots, west to east in the precoder's order
set handle [open flow/neighbors/precoder.txt]
set bus [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
close $handle
set x [expr {$slot_last - ([llength $bus] - 1) * $pitch}]
foreach name $bus {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
  set x [expr {$x + $pitch}]
}
puts [format "move_bus: %d pins moved to x %.2f to %.2f um" [llength $bus] \
    [expr {($slot_last - ([llength $bus] - 1) * $pitch) / double($dbu)}] [expr {$slot_last / double($dbu)}]]

write_def $::env(STANDIN_DEF)
