# Metal-only change of vce on spare cells

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_views
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [dict create {*}$scan_twin]

# Read the patch
set patch_inputs [dict create]
set patch_outputs [dict create]
set patch_gates {}
proc patch_input {port kind candidates} {
  dict set ::patch_inputs $port [list $kind $candidates]
}
proc patch_register {port name pin} {
  dict set ::patch_outputs $port [list register $name $pin]
}
proc patch_new_register {port name master reset} {
  dict set ::patch_outputs $port [list new $name $master $reset]
}
proc patch_gate {name master pins} {
  lappend ::patch_gates [list $name $master $pins]
}
source $::env(PATCH_PORTS)
source $::env(PATCH_GATES)
puts "change: [dict size $patch_inputs] inputs, [dict size $patch_outputs] outputs, [llength $patch_gates] gates"

# Give an instance's centre in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Give a net's driving instance, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Count the loads of a net, ports included
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Tell whether a net has wires or vias above Metal4
proc above_metal4 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
        return 1
      }
    }
  }
  return 0
}

# List the free spares of each kind
# A spare is free while every input is on one of its cluster's tie nets and, for a gate, its
# output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {[string match sg13g2_sdf* $master] && $pin ne "D"} continue
      if {$net eq "NULL" || ![string match spare*_tie_* [$net getName]]} {
        set unused 0
      }
    } elseif {[$iterm isOutputSignal] && ![string match sg13g2_sdf* $master] && $net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts "change: [llength $insts] free $master"
}

# Build the patch's nodes: its gates and its new registers
# Every node has a kind, the spare master that takes it, and its pins on patch nets.
set nodes [dict create]
foreach gate $patch_gates {
  lassign $gate name master pins
  dict set nodes $name [dict create master $master pins $pins]
}
dict for {port output} $patch_outputs {
  if {[lindex $output 0] eq "new"} {
    lassign $output kind name master reset
    set q ""
    dict for {cut input} $patch_inputs {
      if {[lindex $input 0] eq "new" && [lindex $input 1 0] eq $name} {
        set q $cut
      }
    }
    dict set nodes $name [dict create master [dict get $scan_master $master] pins [list D $port Q $q]]
  }
}

# Place the fixed ends: the changed registers' data pins and the drivers of the cut nets
set fixed [dict create]
dict for {port output} $patch_outputs {
  if {[lindex $output 0] eq "register"} {
    set inst [$block findInst [lindex $output 1]]
    if {$inst eq "NULL"} {
      error "change: no register [lindex $output 1]"
    }
    dict set fixed $port [centre $inst]
  }
}
dict for {port input} $patch_inputs {
  lassign $input kind candidates
  if {$kind ni {same inverse}} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "change: no net $name for $port"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [centre $driver] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    incr count
  }
  if {$count} {
    dict set fixed $port [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

# Join nodes and ends by the patch nets
set members [dict create]
dict for {name node} $nodes {
  foreach {pin net} [dict get $node pins] {
    dict lappend members $net $name
  }
}

# Spread the nodes by the mean of their neighbours, with snapped nodes held
proc relax {rounds} {
  global nodes members fixed position snapped
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name node} $nodes {
      if {[dict exists $snapped $name]} continue
      set x 0.0
      set y 0.0
      set weight 0.0
      foreach {pin net} [dict get $node pins] {
        set others {}
        if {[dict exists $fixed $net]} {
          lappend others [dict get $fixed $net]
        }
        if {[dict exists $members $net]} {
          foreach other [dict get $members $net] {
            if {$other ne $name && [dict exists $position $other]} {
              lappend others [dict get $position $other]
            }
          }
        }
        foreach point $others {
          set share [expr {1.0 / [llength $others]}]
          set x [expr {$x + $share * [lindex $point 0]}]
          set y [expr {$y + $share * [lindex $point 1]}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        dict set position $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
}

set position [dict create]
set snapped [dict create]
set core [$block getCoreArea]
dict for {name node} $nodes {
  dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
      [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
}
relax 200

# Give each node the nearest free spare of its kind, new registers first
set order {}
dict for {name node} $nodes {
  set new [string match sg13g2_sdf* [dict get $node master]]
  lappend order [list [expr {!$new}] $name]
}
set spare_of [dict create]
foreach entry [lsort -index 0 -integer $order] {
  set name [lindex $entry 1]
  set master [dict get $nodes $name master]
  lassign [dict get $position $name] x y
  set best ""
  set best_distance inf
  if {![dict exists $free $master]} {
    error "change: no spare $master for $name"
  }
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no free $master left for $name"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set spare_of $name $best
  dict set snapped $name 1
  dict set position $name [centre $best]
  relax 20
  puts [format "change: %s %s on %s, %.1f um from its place" $master $name [$best getName] $best_distance]
}

# Choose a net for each cut, with room for its new loads
# A net with wires above Metal4 keeps them when it is routed again, which costs a loop, so a copy
# without them is taken where one lies within the penalty.
set top_penalty 200.0
set edited [dict create]
set net_of [dict create]
proc mark_edited {net} {
  dict set ::edited [$net getName] 1
}
proc consumers {port} {
  global members
  if {![dict exists $members $port]} {
    return {}
  }
  return [dict get $members $port]
}
dict for {port input} $patch_inputs {
  lassign $input kind candidates
  set users [consumers $port]
  if {![llength $users]} continue
  if {$kind eq "new"} {
    set flop [dict get $spare_of [lindex $candidates 0]]
    set net [[$flop findITerm Q] getNet]
    dict set net_of $port $net
    continue
  }
  if {$kind eq "constant"} {
    error "change: constant input $port is not handled"
  }
  set x 0.0
  set y 0.0
  foreach user $users {
    lassign [dict get $position $user] ux uy
    set x [expr {$x + $ux / [llength $users]}]
    set y [expr {$y + $uy / [llength $users]}]
  }
  set needed [expr {$kind eq "same" ? [llength $users] : 1}]
  set best ""
  set best_distance inf
  foreach name $candidates {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    if {[load_count $net] + $needed > 8} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y) + ([above_metal4 $net] ? $top_penalty : 0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no net for $port ($kind) has room for $needed loads"
  }
  puts [format "change: %s takes %s (%s), driver %.1f um from its loads" $port [$best getName] $kind $best_distance]
  if {$kind eq "same"} {
    dict set net_of $port $best
    continue
  }

  # Invert the net with a spare inverter beside the loads
  set inverter ""
  set inverter_distance inf
  foreach inst [dict get $free sg13g2_inv_1] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $inverter_distance} {
      set inverter $inst
      set inverter_distance $distance
    }
  }
  dict set free sg13g2_inv_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_inv_1] $inverter]
  set name inverse_$port
  dict set nodes $name [dict create master sg13g2_inv_1 pins [list A ${port}_base Y $port]]
  dict set spare_of $name $inverter
  dict set net_of ${port}_base $best
}

# Make a net for every patch net that is not a cut
dict for {name node} $nodes {
  foreach {pin net} [dict get $node pins] {
    if {![dict exists $net_of $net]} {
      set db_net [odb::dbNet_create $block eco_$net]
      dict set net_of $net $db_net
    }
  }
}

# Take the spares off their ties and join them to the patch nets
foreach name [dict keys $nodes] {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  foreach {pin net} [dict get $nodes $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "change: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq [dict get $net_of $net]} continue
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      mark_edited $old
      $iterm disconnect
    }
    $iterm connect [dict get $net_of $net]
    mark_edited [dict get $net_of $net]
  }
}

# Move the changed registers' data pins to the patch
dict for {port output} $patch_outputs {
  lassign $output kind name pin
  if {$kind eq "new"} {
    set flop [dict get $spare_of $name]
    set reset [[$flop findITerm RESET_B] getNet]
    set wanted [lindex [dict get $patch_inputs [lindex $output 3]] 1]
    if {[$reset getName] ni $wanted} {
      error "change: [$flop getName] is reset by [$reset getName], not by the core reset"
    }
    mark_edited [[$flop findITerm Q] getNet]
    puts "change: [$flop getName] holds $name"
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  mark_edited $old
  $iterm disconnect
  $iterm connect [dict get $net_of $port]
}

# Check the edited nets and list them for routing
# Their wires stay on the database until the routing stage, which keeps what lies above Metal4.
set report [open $stage_out/change.txt w]
set over 0
foreach name [lsort [dict keys $edited]] {
  set net [$block findNet $name]
  if {[load_count $net] > 8} {
    puts "change: FAIL, edited net $name has [load_count $net] loads"
    incr over
  }
  puts $report "net $name"
  if {[above_metal4 $net]} {
    puts $report "top $name"
    puts "change: edited net $name keeps its wires above Metal4"
  }
}
dict for {name inst} $spare_of {
  lassign [centre $inst] x y
  puts $report [format "spare %s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $name $x $y]
}
close $report
if {$over} {
  error "change: $over edited nets break the rules"
}
puts "change: [dict size $spare_of] spares used, [dict size $edited] nets edited"

write_db $stage_out/$design.odb
write_def $stage_out/$design.def
