# SRAM clock lead and SRAM paths of each bank, at one corner

source flow/setup.tcl
set stem $::env(STAGE_STEM)
set corner $::env(TIMING_CORNER)

read_corner_views [list $corner]
read_db $stem.odb
set spef ${stem}_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
if {[file exists $spef]} {
  read_spef -corner $corner $spef
  set wires "extracted wires"
} else {
  set_wire_values
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "sram: $stem at the $corner corner, $wires"

# Give the worst path's slack between two pin sets, or a dash
proc worst {delay from to} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return "     -"
  }
  return [format "%6.3f" [get_property $path slack]]
}

# Give a pin's late rising clock arrival and its slew
proc clock_at {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return "-"
  }
  return [format "%.3f" $late]
}

# Report each bank
# The lead is the mean clock arrival at the bank's read_data registers less the SRAM's. The
# read_data to A_DIN paths close the two-cycle loop through the SRAM, so their slack and the
# read's add up to what the loop has left, whatever the lead.
puts [format "sram: %-7s %7s %7s %7s %6s %8s %8s %8s %8s %8s" bank A_CLK BIST_CLK reads lead \
    read rd>din any>din loop inhold]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro u_bank$bank.u_sram.u_macro
  set sram_clock [clock_at $macro/A_CLK]
  set bist_clock [clock_at $macro/A_BIST_CLK]
  set arrivals {}
  foreach pin [get_pins u_bank$bank.read_data*/CLK] {
    set at [clock_at [get_full_name $pin]]
    if {$at ne "-"} {
      lappend arrivals $at
    }
  }
  set reads [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
  set lead [expr {$sram_clock eq "-" ? "-" : [format "%.3f" [expr {$reads - $sram_clock}]]}]
  set inputs [get_pins -quiet "$macro/A_ADDR* $macro/A_DIN* $macro/A_BM* $macro/A_MEN $macro/A_WEN $macro/A_REN $macro/A_BIST_*"]
  set inputs [lmap pin $inputs {expr {[string match *CLK [get_full_name $pin]] ? [continue] : $pin}}]
  if {$corner eq "fast"} {
    set read [worst min [get_pins $macro/A_CLK] [get_pins u_bank$bank.read_data*/D]]
    set read_din "     -"
    set any_din [worst min [all_registers -clock_pins] [get_pins $macro/A_DIN*]]
    set hold [worst min [all_registers -clock_pins] $inputs]
  } else {
    set read [worst max [get_pins $macro/A_CLK] [get_pins u_bank$bank.read_data*/D]]
    set read_din [worst max [get_pins u_bank$bank.read_data*/CLK] [get_pins $macro/A_DIN*]]
    set any_din [worst max [all_registers -clock_pins] [get_pins $macro/A_DIN*]]
    set hold "     -"
  }
  set loop [expr {[string is double -strict [string trim $read_din]] ? [format "%6.3f" [expr {$read + $read_din}]] : "     -"}]
  puts [format "sram: u_bank%-2d %7s %7s %7.3f %6s %8s %8s %8s %8s %8s" $bank $sram_clock $bist_clock $reads \
      $lead $read $read_din $any_din $loop $hold]
}

# Report the slew at the SRAM clock pins
foreach pin [get_pins *u_macro/A_CLK] {
  puts [format "sram: slew %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max_rise]]
}
