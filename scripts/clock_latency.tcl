# Clock insertion delay check of vce

source scripts/annotation.tcl
source flow/setup.tcl
set corner $::env(LATENCY_CORNER)
set limit 2.7
if {[info exists ::env(CLOCK_LATENCY_LIMIT)]} {
  set limit $::env(CLOCK_LATENCY_LIMIT)
}
set failures 0
puts "clock_latency: corner $corner, limit $limit ns"

# Report one finding and count it
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "clock_latency: pass $item: $detail"
  } else {
    puts "clock_latency: FAIL $item: $detail"
    incr failures
  }
}

# Check that the SPEF carries the RC corner that sign-off times at this corner
# The corner SPEFs differ only in their capacitance unit, so the header tells which one was given.
set spef $::env(LATENCY_SPEF)
set rc_name [dict get {slow "max RC" typical "nominal RC" fast "min RC"} $corner]
set scale [dict get $rc_corner_scale $corner]
set units {}
if {[file readable $spef]} {
  set handle [open $spef]
  for {set line 0} {$line < 50 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $text -> quantity value unit]} {
      dict set units $quantity [list $value $unit]
    }
  }
  close $handle
}
set rc_ok [expr {[dict exists $units C] && [dict exists $units R] && [lindex [dict get $units C] 1] eq "PF" &&
    [string is double [lindex [dict get $units C] 0]] && abs([lindex [dict get $units C] 0] - $scale) < 1e-6 &&
    [dict get $units R] eq {1 OHM}}]
puts "clock_latency: $corner corner, $rc_name, reads $spef"
set found [lmap quantity {C R} {expr {[dict exists $units $quantity] ? "*${quantity}_UNIT [dict get $units $quantity]" : "no *${quantity}_UNIT"}}]
verdict $rc_ok "$corner parasitics" "[join $found { and }], $rc_name needs *C_UNIT $scale PF and *R_UNIT 1 OHM"

# Read the layout at one corner with its extracted wires
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(LATENCY_DEF)
read_spef $spef
set ::clock_tree_built 1
foreach file $::env(LATENCY_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Open the spare clock gates, whose enables their registers hold low
# Their flops are measured as a metal-only change that re-ties an enable would clock them.
set spare_gates [get_pins -quiet spare_gate*/GATE]
if {[llength $spare_gates]} {
  set_case_analysis 1 $spare_gates
  puts "clock_latency: $corner: [llength $spare_gates] spare clock gates opened"
}

# Check that the SPEF annotates every driven net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [loaded_unannotated $annotation]
lassign $counts unannotated partly left_out
verdict [expr {[llength $counts] && $unannotated == 0 && $partly == 0}] "$corner annotation" \
    [expr {[llength $counts] ? "$unannotated drivers without parasitics, $partly partly without, $left_out outputs without a load left out" : "no annotation report"}]

# Measure the late arrival of the rising edge at every register and SRAM clock pin
# The arrival includes the constraints' late derate, so it is the insertion delay as the
# setup checks see it.
foreach clock {clk_core hclk} {
  set register_times {}
  set sram_times {}
  set ideal 0
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin [get_pins -quiet *u_macro/A_BIST_CLK] {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late <= 0.0} {
      incr ideal
      continue
    }
    set name [get_full_name $pin]
    if {[string match *u_macro/* $name]} {
      lappend sram_times [list $name $late]
    } else {
      lappend register_times [list $name $late]
    }
  }
  set all_times [concat $register_times $sram_times]
  verdict [expr {[llength $register_times] > 0 && $ideal == 0}] "$corner $clock tree" \
      "[llength $register_times] register and [llength $sram_times] SRAM clock pins, $ideal without a propagated arrival"
  if {![llength $all_times]} continue

  # Hold the latest arrival to the limit
  set latest [lindex [lsort -real -index 1 $all_times] end]
  set earliest [lindex [lsort -real -index 1 $all_times] 0]
  set values [lmap entry $register_times {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  verdict [expr {[lindex $latest 1] <= $limit}] "$corner $clock insertion" \
      [format "%.3f to %.3f ns, register mean %.3f ns, latest at %s" \
          [lindex $earliest 1] [lindex $latest 1] $mean [lindex $latest 0]]

  # Report the register skew and each SRAM's lead over its bank
  set register_sorted [lsort -real $values]
  puts [format "clock_latency: %s %s register skew %.3f ns (%.3f to %.3f ns)" $corner $clock \
      [expr {[lindex $register_sorted end] - [lindex $register_sorted 0]}] \
      [lindex $register_sorted 0] [lindex $register_sorted end]]
  foreach entry [lsort -index 0 $sram_times] {
    lassign $entry name late
    set bank [lindex [split $name .] 0]
    set bank_values {}
    foreach register $register_times {
      if {[string match "$bank.*" [lindex $register 0]]} {
        lappend bank_values [lindex $register 1]
      }
    }
    if {![llength $bank_values]} continue
    set bank_mean [expr {[tcl::mathop::+ {*}$bank_values] / [llength $bank_values]}]
    puts [format "clock_latency: %s %s %s at %.3f ns, %.3f ns ahead of its bank's registers" \
        $corner $clock $name $late [expr {$bank_mean - $late}]]
  }
}

if {$failures} {
  puts "clock_latency: $corner: $failures failed"
  exit 1
}
puts "clock_latency: $corner: all passed"
