# ECO settings and procs of vce

# Port groups whose budgets the ECO changes, with the side that the port is on in a path
set eco_port_groups {
  {error ingress inputs} from {err_data[*] err_victim[*] err_tone[*] err_sym[*] err_scale[*] err_last err_valid}
  err_ready to {err_ready}
  {est outputs} to {est_data[*] est_tag[*] est_valid}
  est_ready from {est_ready}
}

# Read a neighbor's port list, one port a line, west to east
proc read_port_list {file} {
  set handle [open $file]
  set ports {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend ports $line
    }
  }
  close $handle
  return $ports
}

# Report the slack of each port group, then the worst setup and hold and the TNS of each corner
proc report_port_slack {stage} {
  global eco_port_groups timing_corners
  foreach corner $timing_corners {
    foreach {group side ports} $eco_port_groups {
      set slacks {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -$side [get_ports $ports] -path_delay $delay -scenes $corner \
            -group_path_count 1] 0]
        if {$path eq ""} {
          error "eco: $stage $corner $group has no $delay path"
        }
        lappend slacks [get_property $path slack]
      }
      puts [format "eco: %s %s %-22s setup %7.3f ns  hold %7.3f ns" $stage $corner $group {*}$slacks]
    }
    puts [format "eco: %s %s %-22s setup %7.3f ns  hold %7.3f ns  tns %.3f ns" $stage $corner worst \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
  }
}

# Give the x of a pin's centre in database units
proc pin_centre {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Tell whether a cell ends the walk along an interface path
# Registers, clock gates and SRAMs end it, found by their clock pins in Liberty.
proc stops_walk {inst} {
  global stop_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists stop_masters]} {
    set stop_masters [dict create]
  }
  if {![dict exists $stop_masters $name]} {
    set stop [expr {[$master getType] eq "BLOCK"}]
    foreach pin [get_lib_pins -quiet -of_objects [lindex [get_lib_cells -quiet $name] 0]] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        set stop 1
      }
    }
    dict set stop_masters $name $stop
  }
  return [dict get $stop_masters $name]
}

# Note the master, place and orientation of every instance
proc note_instances {block} {
  set notes [dict create]
  foreach inst [$block getInsts] {
    dict set notes [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $notes
}

# Give the instances, filler cells aside, that were added, resized or moved since the notes
proc changed_instances {block notes} {
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $notes $name] ||
        [dict get $notes $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new, resized and moved cells around the base's cells
# Every other cell is locked for the legalizer and gets its own status back after it.
proc legalize_changed {block notes} {
  set changed [dict create]
  foreach inst [changed_instances $block $notes] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized [dict size $changed] changed instances around [llength $locked] locked ones"
}

# Remove the wires of every signal net on a changed instance or a moved pin
proc remove_changed_wires {block notes pins} {
  set nets [dict create]
  foreach inst [changed_instances $block $notes] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $pins {
    set net [[$block findBTerm $name] getNet]
    dict set nets [$net getName] $net
  }
  set removed 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: [dict size $nets] nets to route again, $removed of them had wires"
  return [dict keys $nets]
}

# Note every filler cell's master, place and orientation by name
proc note_fillers {block} {
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fillers [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

# Place again, under its own name, every noted filler that no cell now overlaps
proc restore_fillers {block fillers} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
      if {[[$inst getMaster] getType] ne "BLOCK"} break
    }
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }
  set restored 0
  dict for {name note} $fillers {
    lassign $note master x y orient
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        lassign $span left right
        if {$left >= $x1} break
        if {$right > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return $restored
}
