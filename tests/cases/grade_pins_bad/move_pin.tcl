# Pin fault for the grade pin check's bad-input case

source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Move one north pin by one slot to the east
set pitch [expr {round($north_pin_pitch * [$block getDbUnitsPerMicron])}]
set bpin [lindex [[$block findBTerm $::env(PIN)] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set coords [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$coords
puts "move_pin: moved $::env(PIN) east by $north_pin_pitch um"
write_def $::env(BAD_DEF)
