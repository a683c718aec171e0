# Pin faults for the ECO pin check's bad-input case

source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set pitch [expr {round($north_pin_pitch * [$block getDbUnitsPerMicron])}]

# Read a neighbor's port list
proc port_list {file} {
  set handle [open $file]
  set ports [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
  close $handle
  return $ports
}

# Move a pin's only shape by dx, keeping its layer and size
proc shift_pin {block name dx} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set coords [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$coords
}

# Find a pin's west edge
proc pin_x {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [$box xMin]
}

set bus [port_list flow/neighbors/precoder.txt]
switch -- $::env(FAULT) {
  swap {
    # Swap the first two bus pins
    lassign [lrange $bus 0 1] first second
    set dx [expr {[pin_x $block $second] - [pin_x $block $first]}]
    shift_pin $block $first $dx
    shift_pin $block $second [expr {-$dx}]
    puts "plant: $first and $second swapped"
  }
  short {
    # Leave the last slot empty by moving the whole bus one slot west
    foreach name $bus {
      shift_pin $block $name [expr {-$pitch}]
    }
    puts "plant: bus moved one slot west of the east end"
  }
  ahb {
    # Move the easternmost AHB-Lite pin one slot east
    set name [lindex [port_list flow/neighbors/fabric.txt] end]
    shift_pin $block $name $pitch
    puts "plant: $name moved one slot east"
  }
  default {
    error "plant: unknown fault $::env(FAULT)"
  }
}

write_def $::env(BAD_DEF)
