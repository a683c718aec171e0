# Workload power estimate of a stage database

source flow/setup.tcl

# Read the typical corner, the stage and the workload activity of a sign-off power run
# OpenROAD reads the stage's DEF, since the router has no command for pin activities. Cells
# that the stage added since that run take the activity that timing propagates to them.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
switch -- $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default { read_spef $::env(STAGE_PARASITICS) }
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Quiet the branches behind the spare clock gates, whose enables are tied low
# Timing propagates the clock through a gate whatever its enable, while the workload's
# simulation sees these branches stand still.
set quiet 0
foreach gate [get_cells -quiet spare_gate*] {
  if {[get_property $gate ref_name] ne "sg13g2_slgcp_1"} continue
  set pending [list [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    sta::set_power_pin_activity $driver 0 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      sta::set_power_pin_activity $pin 0 0
      incr quiet
      set inst [get_cells -of_objects $pin]
      if {[string match sg13g2_buf* [get_property $inst ref_name]]} {
        lappend pending [get_pins [get_full_name $inst]/X]
      }
    }
  }
}
puts "power: $quiet pins behind spare clock gates held still"

# Sum the power of each group of cells
set groups [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match RM_* $cell]} {
    set group sram
  } elseif {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
    continue
  } elseif {[string match spare_gate* $name]} {
    set group spare_gates
  } elseif {[string match spare*_sdf* $name]} {
    set group spare_flops
  } elseif {[string match spare* $name]} {
    set group spare_gates_other
  } elseif {[string match clkbuf* $name] || [string match *_sram_clock_buffer $name]} {
    set group clock_buffers
  } elseif {[string match sg13g2_slgcp* $cell]} {
    set group clock_gates
  } elseif {[string match sg13g2_sdf* $cell]} {
    set group flops
  } elseif {[string match hold* $name]} {
    set group hold
  } else {
    set group other
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [lindex $power 3]
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $total}]
}
set sum 0.0
dict for {group watts} $groups {
  puts [format "power: %-18s %8.3f mW" $group [expr {$watts * 1e3}]]
  set sum [expr {$sum + $watts}]
}
puts [format "power: %-18s %8.3f mW" total [expr {$sum * 1e3}]]
