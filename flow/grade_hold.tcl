# Hold padding on the SRAM inputs of a final layout, and what a longer SRAM clock lead leaves of it
#
# At the fast corner, for every SRAM input pin: the worst hold path, the delay of the hold buffers
# on it (cells named hold*), and the slack the pin would have without them. With the lead longer
# by LEAD_GAIN ns at the fast corner, a pin still needs padding if that slack plus the gain is
# below the flow's hold target, which is the margin of repair plus the flow's extra uncertainty
# on SRAM clock pins (flow/setup.tcl).

source flow/setup.tcl
set stem $::env(STAGE_STEM)
set gain $::env(LEAD_GAIN)
set target [expr {$hold_margin + $sram_hold_margin}]

read_corner_views {fast}
read_db $stem.odb
read_spef -corner fast ${stem}_fast.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
read_spef -corner fast ${stem}_fast.spef

set pins 0
set padded 0
set buffers 0
set still 0
set still_padding 0.0
set classes [dict create]
foreach pin [get_pins {*u_macro/*}] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_property [get_property $pin liberty_port] name]
  if {[string match *CLK* $name]} continue
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} continue
  incr pins
  set padding 0.0
  set count 0
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set inst [get_property $point_pin instance]
    if {$inst ne "" && [string match hold* [get_full_name $inst]] &&
        [get_property $point_pin direction] eq "output"} {
      set padding [expr {$padding + [get_property $point arrival] - $previous}]
      incr count
    }
    set previous [get_property $point arrival]
  }
  set slack [get_property $path slack]
  set bare [expr {$slack - $padding}]
  regsub {\[.*} $name {} group
  if {$count > 0} {
    incr padded
    incr buffers $count
  }
  set need [expr {max(0.0, $target - ($bare + $gain))}]
  if {$need > 0} {
    incr still
    set still_padding [expr {$still_padding + $need}]
    dict incr classes $group
  }
}
puts [format "hold: %d SRAM input pins, %d padded with %d hold buffers on their worst hold path" $pins $padded $buffers]
puts [format "hold: target %.3f ns; with the fast-corner lead %.3f ns longer, %d pins still need padding, %.3f ns in all" \
    $target $gain $still $still_padding]
dict for {group count} $classes {
  puts "hold: still padded: $group $count"
}
