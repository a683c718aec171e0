# Clock tree of vce

source flow/setup.tcl
source flow/spares.tcl
set stage_out $::env(STAGE_OUT)

read_corner_views $timing_corners
read_db $::env(PLACE_DB)
read_constraints $::env(SDC_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the late arrival of the rising clock at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin"
  }
  return $late
}

# Give the mean late arrival at the register clock pins of the instances that match
proc register_arrival {pattern corner} {
  set times {}
  foreach inst [find_insts $pattern] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    lappend times [clock_arrival "[$inst getName]/CLK" $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Drop the placement regions
# The legalizer keeps a region's rows for its members, so the tree's buffers for the channel
# registers would land beyond the SRAMs. The cells stand placed, and later steps only legalize.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Give every port a buffer of its own, which sign-off asks at each port that switches
buffer_ports -inputs -outputs
detailed_placement

# Put a buffer at every input pin whose only load stands far from it
# buffer_ports leaves an input alone where placement's repair already gave it a buffer, and such
# a buffer can stand a millimetre from its pin. The port then drives the whole wire, and the
# hand-off model, which sees only a pin capacitance, times it tens of picoseconds apart from
# the layout. The buffers are dont_touch, since timing repair removes buffers that it finds of
# no use. Only a grade that sets the reach does this.
if {[info exists port_buffer_reach]} {
  set port_master [[ord::get_db] findMaster sg13g2_buf_4]
  set reach [expr {round($port_buffer_reach * $dbu)}]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    if {abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $reach} continue
    set name [$bterm getName]_pin_buffer
    regsub -all {[][]} $name _ name
    set buffer [odb::dbInst_create $block $port_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    set load [lindex $loads 0]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $load connect $inner
    $buffer setLocation [expr {min(max($pin_x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] \
        [expr {min(max($pin_y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
  }
  puts "clock: $added input pins given a buffer of their own"
  global_connect
  detailed_placement
}

# Take the SRAM clock pins off clk_core
# The SRAMs are clocked ahead of their bank's registers, which gives the read capture more time
# and covers most of the SRAM inputs' hold time. The tree builder would balance them with the
# registers, so they join the tree only once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
  }
  lappend srams $inst
}
puts "clock: [llength $srams] SRAMs taken off clk_core"

# Build the trees of clk_core and hclk
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options
if {[info exists spare_cluster]} {
  fix_spare_flops
}

# Bring each clock's root buffer to its pin
# The hand-off model sees a clock port's net as one pin capacitance, so the wire from the pin to a
# root buffer that the tree builder put hundreds of microns inside is left out of every arc of
# that clock (20 ps at the slow corner for 500 um).
if {[info exists clock_root_reach]} {
  set reach [expr {round($clock_root_reach * $dbu)}]
  foreach clock {clk_core hclk} {
    set bterm [$block findBTerm $clock]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "clock: $clock drives [llength $loads] pins, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set root_box [$root getBBox]
    set distance [expr {abs([$root_box xMin] - $pin_x) + abs([$root_box yMin] - $pin_y)}]
    if {$distance > $reach} {
      set core [$block getCoreArea]
      $root setLocation [expr {[$core xMin] + $reach / 2}] [expr {$pin_y - [$root_box getDY] / 2}]
      puts [format "clock: %s root %s moved from %.1f um to its pin" $clock [$root getName] [expr {$distance / double($dbu)}]]
    }
  }
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Collect the nets of the clk_core tree with their drivers
# Only buffers are followed. A clock gate's output stops only when its enable is low, so an
# SRAM hung on it would miss the accesses that the gate blocks.
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend tree_nets [list [$out getNet] $inst [$out getMTerm]]
        lappend pending [$out getNet]
      }
    }
  }
}
puts "clock: clk_core tree has [llength $tree_nets] nets"

# Hang each SRAM on a tree net that arrives the lead ahead of its bank's registers
# A new buffer beside the SRAM's clock pins takes them, so that no tree net gains more than one
# load. The net is chosen by its driver's arrival plus the buffer's delay and a wire estimate.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_delay 0.15
set wire_delay_per_um 0.0004
set tap_reach 400
foreach sram $srams {
  set bank [lindex [split [$sram getName] .] 0]
  set target [expr {[register_arrival "$bank.*" slow] - $sram_clock_lead}]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost inf
  foreach entry $tree_nets {
    lassign $entry net driver mterm
    if {[llength [$net getITerms]] - 1 >= $clock_cluster_size} continue
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $tap_reach} continue
    set arrival [clock_arrival "[$driver getName]/[$mterm getName]" slow]
    set cost [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "clock: no tree net near [$sram getName]"
  }
  set name [string map {. _} $bank]_sram_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $clock_net
  }
  if {[info exists sram_row]} {
    # Turned SRAMs face their channel to the east or the west
    set box [$sram getBBox]
    set facing [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $facing * round(2 * $halo_pin_edge * $dbu)}] $pin_y
  } else {
    set facing [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    $buffer setLocation $pin_x [expr {$pin_y + $facing * round(2 * $halo_pin_edge * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# Clock each bank's read capture later where the SRAM's lead falls short
# Near the SRAMs the tree may have no net early enough for the lead. Buffers ahead of the
# bank's capture gate then clock its read_data registers later, one at a time until their
# lead over the SRAM is reached. The reads need the time, and the two-cycle loop through the
# SRAM spares it. Only a grade that names the buffer does this.
if {[info exists read_capture_buffer]} {
  set capture_master [[ord::get_db] findMaster $read_capture_buffer]
  foreach sram $srams {
    set bank [lindex [split [$sram getName] .] 0]
    set gate [lindex [find_insts "$bank.u_capture_gate.u_cell"] 0]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set count 0
    while {[register_arrival "$bank.read_data*" slow] - [clock_arrival "[$sram getName]/A_CLK" slow] < $sram_clock_lead} {
      if {$count == $read_capture_most} {
        error "clock: $bank read capture still short of the lead after $count buffers"
      }
      set name [string map {. _} $bank]_capture_delay_$count
      set buffer [odb::dbInst_create $block $capture_master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set source [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr count
      detailed_placement
      estimate_parasitics -placement
    }
    puts "clock: $bank read capture delayed by $count [$capture_master getName]"
  }
  global_connect
}

# Report the lead of every SRAM over its bank's registers and its read_data registers
foreach sram $srams {
  set bank [lindex [split [$sram getName] .] 0]
  foreach corner $timing_corners {
    set registers [register_arrival "$bank.*" $corner]
    set capture [register_arrival "$bank.read_data*" $corner]
    set macro [clock_arrival "[$sram getName]/A_CLK" $corner]
    puts [format "clock: %s %s registers %.3f ns, SRAM %.3f ns, lead %.3f ns, read capture lead %.3f ns" \
        $bank $corner $registers $macro [expr {$registers - $macro}] [expr {$capture - $macro}]]
  }
}

# Time the port budgets from the built tree, as sign-off does
read_built_constraints $::env(SDC_FUNC)

# Repair setup and hold at the slow and fast corners together
estimate_parasitics -placement
repair_design_early
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_corner_slack clock

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
write_verilog $stage_out/$design.v
