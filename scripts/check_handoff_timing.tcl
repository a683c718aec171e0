# Hand-off timing model check of vce

source flow/config.tcl
set views $::env(HANDOFF_DIR)
set out $::env(CHECK_OUT)
set corners {slow typical fast}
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

# Read the netlist's ports, as the layout check listed them
set source [open $out/ports.txt]
set ports {}
foreach line [split [string trim [read $source]] \n] {
  lassign $line name direction
  dict set ports $name [string tolower $direction]
}
close $source

# Write a wrapper that joins every pin of the model to a port of its own name
set widths {}
dict for {name direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0}]
    dict set widths $base [list $direction [expr {max($bit + 1, $width)}]]
  } else {
    dict set widths $name [list $direction 0]
  }
}
set wrapper [open $out/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
dict for {base entry} $widths {
  lassign $entry direction width
  puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
}
puts $wrapper "  $design u_block ([join [lmap base [dict keys $widths] {string cat .$base ($base)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Give the library name and nominal conditions in the head of a Liberty file
proc library_head {file} {
  set source [open $file]
  set head [read $source 8000]
  close $source
  set found {}
  foreach {key pattern} {name {library\s*\(\s*"?(\w+)"?\s*\)} voltage {nom_voltage\s*:\s*([-0-9.]+)} temperature {nom_temperature\s*:\s*([-0-9.]+)}} {
    dict set found $key [expr {[regexp $pattern $head -> value] ? $value : "none"}]
  }
  return $found
}

# Check that each model is named for its corner and holds the conditions of the kit's cells there
foreach corner $corners {
  set model [library_head $views/${design}_$corner.lib]
  set kit [library_head [lindex [set ${corner}_libs] 0]]
  set same [expr {[dict get $model voltage] ne "none" && [dict get $model temperature] ne "none"
      && [dict get $model voltage] == [dict get $kit voltage] && [dict get $model temperature] == [dict get $kit temperature]}]
  set detail "library [dict get $model name] at [dict get $model voltage] V and [dict get $model temperature] C"
  append detail ", the kit's cells at [dict get $kit voltage] V and [dict get $kit temperature] C"
  verdict [expr {$same && [dict get $model name] eq "${design}_$corner"}] "model $corner" $detail
}

# Read the three models as the corners of one session
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${design}_$corner.lib
}
read_verilog $out/wrapper.v
link_design ${design}_wrapper
puts "check_handoff: read the models of [join $corners {, }] from $views"

# Check that the model has exactly the netlist's ports
set faults {}
set seen {}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  dict set seen $name 1
  if {![dict exists $ports $name]} {
    lappend faults "$name is no port of the netlist"
  } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
    lappend faults "$name is [get_property $pin direction] in the model"
  }
}
dict for {name direction} $ports {
  if {![dict exists $seen $name]} {
    lappend faults "$name is missing"
  }
}
verdict [expr {![llength $faults]}] "model pins" \
    "[dict size $seen] pins[expr {[llength $faults] ? ", [join [lrange $faults 0 4] {; }]" : ""}]"

# Time the model behind ideal clock ports, with the tree inside it propagated
create_clock -name clk_core -period [expr {[info exists ::env(HANDOFF_CORE_PERIOD)] ? $::env(HANDOFF_CORE_PERIOD) : 8.333}] \
    [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
set_output_delay 0.0 -clock clk_core [get_ports {est_data[*] est_tag[*] est_valid err_ready}]
set_output_delay 0.0 -clock hclk [get_ports {ahb_rdata[*] ahb_readyout ahb_resp ahb_irq}]

# Report the clock-to-output of a few ports at each corner
# Each figure must fall from slow to typical to fast. A model written with another corner
# loaded carries the slow corner's figures.
foreach port {est_data[0] est_data[47] est_tag[15] est_valid err_ready ahb_readyout} {
  set times {}
  foreach corner $corners {
    set path [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner]
    if {$path eq ""} {
      lappend times none
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    lappend times [format %.3f [expr {[get_property [get_clocks $clock] period] - [get_property $path slack]}]]
  }
  set ordered [expr {"none" ni $times && [lindex $times 0] > [lindex $times 1] && [lindex $times 1] > [lindex $times 2]}]
  verdict $ordered "clock to $port" "[join [lmap corner $corners time $times {string cat "$corner $time ns"}] {, }]"
}

if {$failures} {
  puts "check_handoff: $failures timing model checks failed"
  exit 1
}
puts "check_handoff: timing models passed"
