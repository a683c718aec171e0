# Clock tree, flip-flop and SRAM freeze check of the ECO layout

set check_name check_eco_freeze
source scripts/check_eco_common.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
set base [read_layout $::env(ECO_BASE_DEF)]
set eco [read_layout $::env(ECO_DEF)]

# Sort a master by its Liberty view: clock pins, register clock pins, buffer or inverter
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[dict exists $master_kinds $name]} {
    return [dict get $master_kinds $name]
  }
  set kind [dict create clocks {} registers {} buffer 0 liberty 1]
  set cell [get_lib_cells -quiet $name]
  if {$cell eq ""} {
    dict set kind liberty 0
  } else {
    dict set kind buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict lappend kind clocks [get_property $pin name]
      }
      if {[get_property $pin is_register_clock]} {
        dict lappend kind registers [get_property $pin name]
      }
    }
  }
  dict set master_kinds $name $kind
  return $kind
}
set master_kinds [dict create]

# Find the frozen instances of a layout
# SRAMs are the block masters and flip-flops the cells with a register clock pin. Clock gates
# have a clock pin that clocks no register of their own. Clock buffers are the buffers and
# inverters found by walking every register and SRAM clock pin back to its port.
proc frozen_instances {block label} {
  set found [dict create srams {} flip_flops {} clock_gates {} clock_buffers {}]
  set pending {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set kind [master_kind $master]
    if {![dict get $kind liberty] && $type ni {CORE_SPACER CORE_ANTENNACELL}} {
      lappend unknown [$master getName]
    }
    if {$type eq "BLOCK"} {
      dict lappend found srams $inst
    } elseif {[llength [dict get $kind registers]]} {
      dict lappend found flip_flops $inst
    } elseif {[llength [dict get $kind clocks]]} {
      dict lappend found clock_gates $inst
      continue
    } else {
      continue
    }
    foreach pin [dict get $kind clocks] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend pending $net
      }
    }
  }
  verdict [expr {![llength $unknown]}] ${label}_liberty \
      "[llength [lsort -unique $unknown]] masters without a Liberty view[examples [lsort -unique $unknown]]"

  # Walk the clock nets back to the ports
  set visited [dict create]
  set ports {}
  set stops {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      lappend ports $port
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      lappend stops "[$net getName] (undriven)"
      continue
    }
    set inst [$driver getInst]
    set kind [master_kind [$inst getMaster]]
    if {[dict get $kind buffer]} {
      dict lappend found clock_buffers $inst
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } elseif {[llength [dict get $kind clocks]] && ![llength [dict get $kind registers]]} {
      set inputs [lmap pin [dict get $kind clocks] {$inst findITerm $pin}]
    } else {
      lappend stops "[$net getName] ([[$inst getMaster] getName])"
      continue
    }
    foreach iterm $inputs {
      if {[$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  verdict [expr {![llength $stops]}] ${label}_clock_nets \
      "[dict size $visited] clock nets from the ports [lsort -unique $ports], [llength $stops] ending elsewhere[examples $stops]"
  return $found
}

# Describe an instance by name, master and place
proc describe {inst} {
  set location [$inst getLocation]
  return [list [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
}

set dbu [expr {double([$base getDbUnitsPerMicron])}]
set base_found [frozen_instances $base base]
set eco_found [frozen_instances $eco eco]

# Compare each kind between the base and the ECO
set labels {srams SRAMs flip_flops flip-flops clock_gates "clock gates" clock_buffers "clock buffers"}
foreach {kind label} $labels {
  set before [dict create]
  foreach inst [lsort -unique [dict get $base_found $kind]] {
    dict set before [$inst getName] [describe $inst]
  }
  set after [dict create]
  foreach inst [lsort -unique [dict get $eco_found $kind]] {
    dict set after [$inst getName] [describe $inst]
  }
  set added {}
  set removed {}
  set changed {}
  set moved {}
  foreach name [dict keys $after] {
    if {![dict exists $before $name] && [$base findInst $name] eq "NULL"} {
      lappend added $name
    }
  }
  foreach name [dict keys $before] {
    set inst [$eco findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    lassign [dict get $before $name] - master x y orient
    lassign [describe $inst] - eco_master eco_x eco_y eco_orient
    if {$eco_master ne $master} {
      lappend changed "$name ($master to $eco_master)"
    }
    if {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient} {
      lappend moved [format "%s (by %.2f, %.2f um, %s to %s)" $name [expr {($eco_x - $x) / $dbu}] [expr {($eco_y - $y) / $dbu}] \
          $orient $eco_orient]
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name] && [$base findInst $name] ne "NULL"} {
      lappend changed "$name (not among the base's $label)"
    }
  }
  set ok [expr {![llength $added] && ![llength $removed] && ![llength $changed] && ![llength $moved]}]
  verdict $ok $kind \
      "[dict size $before] in the base, [dict size $after] in the ECO, [llength $added] added, [llength $removed] removed,\
       [llength $changed] changed cell, [llength $moved] moved[examples [concat $added $removed $changed $moved]]"
}

finish
