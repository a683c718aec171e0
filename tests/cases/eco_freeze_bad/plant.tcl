# Freeze faults for the ECO freeze check's bad-input case

source flow/setup.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the first flip-flop, a cell with a register clock pin
set flop ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set cell [get_lib_cells -quiet [$master getName]]
  if {$cell eq ""} continue
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set flop $inst
      set clock_pin [get_property $pin name]
    }
  }
  if {$flop ne ""} break
}

# Walk up its clock net to the first buffer or inverter
set net [[$flop findITerm $clock_pin] getNet]
set buffer ""
while {$buffer eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set cell [get_lib_cells [[$driver getMaster] getName]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set buffer $driver
  } else {
    set net [[$driver findITerm CLK] getNet]
  }
}

# Move the flip-flop one site east
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + $site_width}] $y
puts "plant: [$flop getName] moved one site east"

# Resize the clock buffer to the next larger drive of its family, or to the next smaller one when
# it has the largest
set old [[$buffer getMaster] getName]
set family [regsub {_[0-9]+$} $old ""]
set sizes {}
foreach cell [get_lib_cells ${family}_*] {
  if {[regexp "^${family}_\[0-9\]+\$" [get_name $cell]] && [$db findMaster [get_name $cell]] ne "NULL"} {
    lappend sizes [list [get_name $cell] [get_property $cell area]]
  }
}
set sizes [lsort -real -index 1 $sizes]
set position [lsearch -index 0 $sizes $old]
set new [lindex $sizes [expr {$position + 1}] 0]
if {$new eq ""} {
  set new [lindex $sizes [expr {$position - 1}] 0]
}
if {$position < 0 || $new eq "" || ![$buffer swapMaster [$db findMaster $new]]} {
  error "plant: no other size for [$buffer getName] ($old)"
}
puts "plant: [$buffer getName] resized from $old to $new"

write_def $::env(BAD_DEF)
