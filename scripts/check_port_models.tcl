# Port path timing of vce, flat or through its model

source flow/setup.tcl
source scripts/annotation.tcl
set role $::env(PORT_ROLE)

# Extract the final DEF once for all three corners
# A fresh database read from the DEF carries the technology LEF's via resistance, as sign-off's
# extraction does, and none of the values that the flow's stages left in their databases.
if {$role eq "extraction"} {
  set def $::env(PORT_DEF)
  set stem $::env(PORT_SPEF_STEM)
  read_views
  read_def $def
  puts "check_port_models: extracting $def with [file tail $rc_rules] and the via resistance of [file tail $tech_lef]"
  write_corner_spefs $stem lef
  dict for {corner scale} $rc_corner_scale {
    puts "check_port_models: extraction wrote ${stem}_$corner.spef, capacitance scaled by $scale"
  }
  exit
}

set views $::env(PORT_VIEWS)
set corner $::env(PORT_CORNER)

# Read the kit at this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

if {$role eq "layout"} {
  set def $::env(PORT_DEF)
  set spef $::env(PORT_SPEF)

  # Check that the SPEF carries this corner's capacitance scale
  # The three files of one extraction differ only in their *C_UNIT line.
  set scale [dict get $rc_corner_scale $corner]
  set unit ""
  set handle [open $spef]
  for {set line 0} {$line < 50 && [gets $handle text] >= 0} {incr line} {
    regexp {^\*C_UNIT\s+(\S+)\s+PF} $text -> unit
  }
  close $handle
  if {![string is double -strict $unit] || abs($unit - $scale) > 1e-6} {
    error "check_port_models: $spef has *C_UNIT '$unit' PF, the $corner corner needs $scale"
  }

  # Read the final layout with this corner's extraction
  read_lef $sram_lef
  read_def $def
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [loaded_unannotated $annotation]
  if {![llength $counts] || [lindex $counts 0] != 0 || [lindex $counts 1] != 0} {
    error "check_port_models: [file tail $spef] leaves loaded nets without parasitics: [expr {[llength $counts] ? $counts : {no report}}]"
  }
  set reads "layout $corner: DEF $def, SPEF $spef (*C_UNIT $unit PF)"
} else {
  # Place the model as the one cell of a top level with the block's own ports
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
  set master [[ord::get_db] findMaster $design]
  set widths {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
      set width [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0}]
      dict set widths $base [list $direction [expr {max($bit + 1, $width)}]]
    } else {
      dict set widths [$mterm getName] [list $direction 0]
    }
  }
  set wrapper [open $::env(PORT_WORK)/${design}_top.v w]
  puts $wrapper "module ${design}_top ([join [dict keys $widths] {, }]);"
  dict for {base entry} $widths {
    lassign $entry direction width
    puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
  }
  puts $wrapper "  $design u_block ([join [lmap base [dict keys $widths] {string cat .$base ($base)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(PORT_WORK)/${design}_top.v
  link_design ${design}_top
  set reads "model $corner: LEF $views/$design.lef, Liberty $views/${design}_$corner.lib"
}
puts "check_port_models: $reads"

# Read the mode's own constraints
# No tree is declared built, so the budgets count from the clock port's edge in both sessions,
# since the model has no register to refer them to. Derates and uncertainty are taken off,
# because the model carries none and the chip applies its own to it.
foreach file $::env(PORT_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Give the worst path of one check at a port as slack, figure, clock and far end
# The figure is the port's own: setup or hold time at the pin against the clock's edge at the
# clock pin, or the clock to output. It does not depend on the budget.
proc port_path {port delay} {
  set input [expr {[get_property $port direction] eq "input"}]
  set side [expr {$input ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $port -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return {- - - -}
  }
  set slack [get_property $path slack]
  set arrival [expr {[$path data_arrival_time] * 1e9}]
  if {$input} {
    set inside [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
    set margin [expr {[$path margin] * 1e9}]
    set latency [expr {[$path target_clk_delay] * 1e9}]
    set figure [expr {$delay eq "max" ? $margin - $latency + $inside : $margin + $latency - $inside}]
    set clock [get_name [get_property $path endpoint_clock]]
    set far [get_full_name [get_property $path endpoint]]
  } else {
    set figure $arrival
    set clock [get_name [get_property $path startpoint_clock]]
    set far [get_full_name [get_property $path startpoint]]
  }
  return [list [format %.4f $slack] [format %.4f $figure] $clock $far]
}

# Time every port that is no clock source or supply
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $::env(PORT_TABLE) w]
puts $table "# $reads"
puts $table "port\tdirection\tcheck\tslack_ns\tfigure_ns\tclock\tfar_end"
set timed 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  foreach delay {max min} {
    set check [dict get {input {max setup min hold} output {max max min min}} $direction $delay]
    puts $table [join [list $name $direction $check {*}[port_path $port $delay]] \t]
  }
  incr timed
}
close $table
puts "check_port_models: $role at $corner, $timed ports timed into $::env(PORT_TABLE)"

# Report the mean clock arrival at the registers, from which the budgets count
if {$role eq "layout"} {
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    puts [format "check_port_models: mean arrival of %s at its registers %.3f ns" [get_name $clock] \
        [mean_clock_arrival [get_name $clock]]]
  }
}
