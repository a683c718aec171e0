# Changed instances for the ECO count check's bad-input case

source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Add unconnected buffers along the first row
set master [$db findMaster sg13g2_buf_1]
lassign [[lindex [$block getRows] 0] getOrigin] x y
for {set index 0} {$index < $::env(ADDED)} {incr index} {
  set inst [odb::dbInst_create $block $master planted_buffer_$index]
  $inst setLocation [expr {$x + $index * [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
}

# Resize inverters, move other logic cells by one site and move fillers
set resized 0
set moved 0
set fillers 0
set larger [$db findMaster sg13g2_inv_2]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {[string match planted_* [$inst getName]]} continue
  if {$name eq "sg13g2_inv_1" && $resized < $::env(RESIZED)} {
    $inst swapMaster $larger
    incr resized
  } elseif {$type eq "CORE" && $name ne "sg13g2_inv_1" && $moved < $::env(MOVED)} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr moved
  } elseif {$type eq "CORE_SPACER" && $fillers < $::env(FILLERS)} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr fillers
  }
}
puts "plant: $::env(ADDED) buffers added, $resized inverters resized, $moved logic cells and $fillers filler cells moved"

write_def $::env(BAD_DEF)
