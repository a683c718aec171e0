# Timing repair of the routed vce on extracted wires

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_corner_views $timing_corners
read_db $::env(ROUTED_DB)
read_built_constraints $::env(SDC_FUNC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted wires
# A grade that asks for it times them as sign-off does: each corner on its own RC corner's SPEF,
# and the port budgets counted from the clock arrivals on those wires, so the constraints are
# read again once the wires are in.
proc read_routed_wires {stage_out} {
  global timing_corners repair_on_corner_spefs repair_via_resistance
  if {[info exists repair_on_corner_spefs] && $repair_on_corner_spefs} {
    write_corner_spefs $stage_out/routed $repair_via_resistance
    read_corner_spefs $stage_out/routed $timing_corners
    read_built_constraints $::env(SDC_FUNC)
    read_corner_spefs $stage_out/routed $timing_corners
  } else {
    set_via_resistance $repair_via_resistance
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $stage_out/routed.spef
    read_spef $stage_out/routed.spef
  }
}
read_routed_wires $stage_out
report_corner_slack routed

# Give the hold buffers and every buffer or inverter on the nets of the ports named
proc recovery_exceptions {ports} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst getName] in $kept} continue
      lappend kept [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  puts "route_repair: [llength $kept] hold and reset port buffers kept out of power recovery"
  return [get_cells $kept]
}

# Repair the paths that miss and route the changed nets again
# Extraction drops the router's patches from the database in memory, so a clean layout is
# passed on as the router wrote it, and a repaired one is written before it is extracted.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route_repair: worst setup slack %.3f ns, worst hold slack %.3f ns on extracted wires" $setup_slack $hold_slack]
set recover_power [info exists route_power_recovery]
if {!$recover_power && $setup_slack >= $route_setup_margin && $hold_slack >= 0.0} {
  puts "route_repair: nothing to repair"
  foreach extension {odb def} {
    set copy $stage_out/$design.$extension
    file copy -force [file rootname $::env(ROUTED_DB)].$extension $copy
    file mtime $copy [clock seconds]
  }
  exit
}
global_route -start_incremental
repair_design

# Give the setup slack beyond the margin to power and area, where the layout asks for it
# Downsizing and removing buffers can take hold slack too, so hold is repaired again after it
# at both corners, the slow one included, where the SRAM inputs' hold is worst.
# The hold buffers and the buffers of the reset ports' nets are kept out of it. The flow times
# the functional mode alone, and the reset ports reach the registers through their bypass in
# scan shift, which only sign-off times.
if {$recover_power} {
  set kept [recovery_exceptions {rst_core_n hresetn}]
  set_dont_touch $kept
  repair_timing -recover_power $route_power_recovery -setup_margin $route_power_margin
  unset_dont_touch $kept
  report_corner_slack recovered
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_out/repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas
run_hook routed
write_db $stage_out/$design.odb
write_def $stage_out/$design.def

# Report the repaired layout
read_routed_wires $stage_out
report_corner_slack route_repair
