# Hand-off abstract and netlist check of vce

source flow/setup.tcl
source scripts/annotation.tcl
set views $::env(HANDOFF_DIR)
set out $::env(CHECK_OUT)
set failures 0

# Report one finding and count it
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "check_handoff: pass $item: $detail"
  } else {
    puts "check_handoff: FAIL $item: $detail"
    incr failures
  }
}

# Read the kit, the block's abstract and its netlist, linked against the kit's LEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $views/$design.lef
read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_handoff: read $views/$design.lef and $views/$design.v"

# Check the netlist's cells
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    incr srams
  }
}
verdict [expr {$srams == 8}] netlist "[llength [$block getInsts]] instances linked against the kit's LEF, $srams SRAMs"

# Check the abstract's outline and obstructions
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "check_handoff: FAIL abstract: no macro $design in $views/$design.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] outline \
    [format "class %s, %.2f x %.2f um" [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
}
set blocked [lsort -unique $blocked]
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
verdict [expr {![llength $missing] && "TopMetal2" ni $blocked}] obstructions \
    "whole outline blocked on [join $blocked {, }]; missing [expr {[llength $missing] ? [join $missing {, }] : {none}}]"

# Give the layers of a pin's shapes, and whether one touches the named edge
proc pin_shapes {mterm edge} {
  global width height
  set layers {}
  set touches 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      switch $edge {
        north { set at [expr {[$box yMax] == $height}] }
        west { set at [expr {[$box xMin] == 0}] }
        default { set at 1 }
      }
      if {$at} {
        set touches 1
      }
    }
  }
  return [list [lsort -unique $layers] $touches]
}

# Check every port against its pin
# The interface ports stand on the north edge in Metal4, every other port on the west edge in
# Metal3, and the supplies on TopMetal1.
set ports [open $out/ports.txt w]
set counts [dict create north 0 west 0]
set faults {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set direction [$bterm getIoType]
  puts $ports "$name $direction"
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name has no pin"
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    lappend faults "$name is [$mterm getIoType] in the abstract and $direction in the netlist"
  }
  set edge [expr {[regexp {^(est|err|ahb)_} $name] ? "north" : "west"}]
  set layer [dict get {north Metal4 west Metal3} $edge]
  lassign [pin_shapes $mterm $edge] layers touches
  if {$layers ne [list $layer] || !$touches} {
    lappend faults "$name is on [join $layers {, }] and [expr {$touches ? {touches} : {misses}}] the $edge edge"
  }
  dict incr counts $edge
}
close $ports
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend faults "pin [$mterm getName] is no port of the netlist"
  }
}
verdict [expr {![llength $faults]}] pins [format "%d north in Metal4, %d west in Metal3%s" \
    [dict get $counts north] [dict get $counts west] [expr {[llength $faults] ? ", [join [lrange $faults 0 4] {; }]" : ""}]]

# Check the supply pins
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    verdict 0 "supply $net" "no pin"
    continue
  }
  lassign [pin_shapes $mterm any] layers touches
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0 && [$box yMax] == $height} {
        incr straps
      }
    }
  }
  verdict [expr {[$mterm getSigType] eq $use && $layers eq "TopMetal1" && $straps > 0}] "supply $net" \
      "[$mterm getSigType] on [join $layers {, }], $straps straps across the outline"
}

# Read the parasitics of each RC corner on the netlist
# Each file must annotate every net, and its wire capacitance must stand to the nominal one as the
# corner's extraction scale does, so that a file taken from another corner shows.
set port_nets {}
foreach bterm [$block getBTerms] {
  lappend port_nets [$bterm getName]
}
set wire_sums {}
foreach corner {slow typical fast} {
  read_spef $views/${design}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set sum 0.0
  foreach name $port_nets {
    with_output_to_variable report [list report_net -digits 6 $name]
    if {![regexp {Wire capacitance:\s+([0-9.]+(?:[eE][-+]?[0-9]+)?)} $report -> wire]} {
      error "check_handoff: no wire capacitance in the report of net $name"
    }
    set sum [expr {$sum + $wire}]
  }
  dict set wire_sums $corner $sum
  set counts [loaded_unannotated $annotation]
  set annotated [expr {[llength $counts] && [lindex $counts 0] == 0 && [lindex $counts 1] == 0}]
  verdict $annotated "parasitics $corner" \
      [expr {$annotated ? "${design}_$corner.spef annotates every loaded net ([lindex $counts 2] outputs without a load left out)" : "unannotated drivers: [expr {[llength $counts] ? $counts : {no report}}]"}]
}
foreach corner {slow fast} {
  set ratio [expr {[dict get $wire_sums $corner] / [dict get $wire_sums typical]}]
  set scale [dict get $rc_corner_scale $corner]
  verdict [expr {abs($ratio - $scale) < 0.005 * $scale}] "parasitics $corner scale" \
      [format "port nets hold %.4f times the nominal wire capacitance, against %.2f" $ratio $scale]
}

# Read the constraints of each mode on the netlist
# The shift mode's file follows the functional one and replaces its clocks.
# A speed grade names its clk_core period in HANDOFF_CORE_PERIOD.
set core_period [expr {[info exists ::env(HANDOFF_CORE_PERIOD)] ? $::env(HANDOFF_CORE_PERIOD) : 8.333}]
foreach {mode period} [list func $core_period shift 40.0] {
  read_sdc $views/${design}_$mode.sdc
  set found {}
  foreach clock {clk_core hclk} {
    set object [lindex [get_clocks -quiet $clock] 0]
    lappend found [expr {$object eq "" ? "$clock missing" : [format "%s %.3f ns" $clock [get_property $object period]]}]
  }
  set core [lindex [get_clocks -quiet clk_core] 0]
  verdict [expr {$core ne "" && abs([get_property $core period] - $period) < 0.001 && ![string match *missing* $found]}] \
      "constraints $mode" [join $found {, }]
}

if {$failures} {
  puts "check_handoff: $failures layout checks failed"
  exit 1
}
puts "check_handoff: layout views passed"
