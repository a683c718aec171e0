# Flow settings of vce

source flow/config.tcl

# Cells kept out of every step
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.54
set utilization_window {0.5 2.5}
set aspect_ratio 2.0
set core_margin_x 9.60
set core_margin_y 7.56
set halo_pin_edge 7.56
set halo_side 10.08
set pair_gap 7.56
set channel_density 0.60
set unit_density 0.45
set mouth_track_pitch 0.42
set mouth_track_share 0.35
set band_min_height 120.0

# Pins
set north_pin_layer Metal4
set west_pin_layer Metal3
set north_pin_pitch 2.88
set west_pin_pitch 1.68
set bist_pin_pitch 1.68
set north_group_gap 8
set north_free_slots 70

# Power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 30.24
set m5_strap_offset 5.04
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set tm1_strap_offset 18.9

# Placement
set place_density 0.62
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustment 0.3
set timing_derate 0.05

# Clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 50

# Clock root buffers within 50 um of their pins, for the hand-off models' clock arcs
set clock_root_reach 50
set clock_max_skew 0.15
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.5

# Timing repair after the tree
set timing_corners {slow fast}
set setup_margin 0.05
set hold_margin 0.05
set clock_hold_uncertainty 0.05
set sram_hold_margin 0.1
set route_setup_margin 0.0

# Routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Extraction, capacitance scale of each RC corner
set rc_corner_scale {slow 1.12 typical 1 fast 0.88}

# Via resistance of the wire estimates and of the extraction that route repair times on, lef
# or platform
# The released layouts were placed and repaired on the platform's via values, a tenth of the
# technology LEF's, and keep them so that they rebuild unchanged. Every SPEF that the flow
# writes for the hand-off and its own checks takes the LEF's values.
set estimate_via_resistance platform
set repair_via_resistance platform

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set core_chains 7
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Settings of a speed grade, which replace those above where it sets them
# A grade's file names only what differs from the 120 MHz base (flow/grade_150.tcl).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# Read the kit and the SRAM
proc read_views {} {
  global tech_lef cell_lef sram_lef slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Source the tool's hook for a point of the flow, where it has one
proc run_hook {point} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set file $::env(PNR_HOOKS)/$point.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Read the kit with one set of Liberty views for each corner named
proc read_corner_views {corners} {
  global tech_lef cell_lef sram_lef
  define_corners {*}$corners
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a mode's constraint files in order
proc read_constraints {files} {
  foreach file $files {
    read_sdc $file
  }
}

# Lay the routing tracks on the cell grid
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Read a mode's constraints as they stand once the tree is built
# Port budgets then count from the tree's mean arrival. scan_en is freed so that repairs also
# see the shift paths, and the SRAM clock pins carry more hold uncertainty, since their inputs'
# hold read worse after extraction than on estimates.
proc read_built_constraints {files} {
  global clock_hold_uncertainty sram_hold_margin
  set ::clock_tree_built 1
  read_constraints $files
  unset_case_analysis [get_ports scan_en]

  # Bound scan_en by what a 40 ns shift cycle leaves after the tester's quarter
  # Sign-off holds scan_en constant in both modes, and the tester changes it only between shift
  # and capture at 25 MHz. Timed at the functional period, it made repair rebuild its tree for speed.
  set_max_delay -from [get_ports scan_en] 30.0

  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin}] \
      [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
}

# Clock the SRAMs early by the lead before the tree is built
# Ahead of the tree every clock is ideal, so a grade that asks for it gives the SRAM clock pins
# the lead as a latency. Placement's timing then sees the read and SRAM input paths roughly as
# the built tree will time them. Each stage is a session of its own, so the latency never
# reaches the tree or a later stage.
proc model_sram_clock_lead {} {
  global sram_lead_before_tree sram_clock_lead
  if {![info exists sram_lead_before_tree] || !$sram_lead_before_tree} return
  set_clock_latency [expr {-$sram_clock_lead}] [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
  puts "timing: SRAM clock pins ahead of the ideal clock by $sram_clock_lead ns"
}

# Report the worst setup and hold path of each clock at each corner
proc report_corner_slack {stage} {
  global timing_corners
  foreach corner $timing_corners {
    foreach clock {clk_core hclk} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1] 0]
        if {$path eq ""} {
          puts "timing: $stage $corner $clock $delay no path"
          continue
        }
        puts [format "timing: %s %s %s %s slack %.3f ns from %s to %s" $stage $corner $clock $delay \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Give every via layer the resistance a cut that a source of values names
# The platform's wire values (setRC.tcl) set Via1 to Via4 to 2 ohm a cut and the top vias to a
# tenth of the technology LEF's values as well, and the database keeps them into every later
# stage. Extraction reads the cut layer's value, so it has to be set back to the LEF's 20 ohm
# before any extraction that must agree with sign-off's, which reads the DEF with the LEF.
# set_layer_rc writes the value into the database as well as the wire estimates.
proc set_via_resistance {source} {
  global tech_lef
  if {$source eq "platform"} {
    return
  }
  if {$source ne "lef"} {
    error "extraction: via resistance source is lef or platform, not $source"
  }
  set tech [[ord::get_db] getTech]
  set handle [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      incr count
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {$count == 0} {
    error "extraction: no cut layer resistance in $tech_lef"
  }
  puts "extraction: $count via layers at the technology LEF's resistance"
}

# Extract the routed wires and write one SPEF for each RC corner
# The maximum and minimum RC corners scale every capacitance by 1.12 and 0.88 and keep the
# nominal resistance, as sign-off's extraction does for this kit (its SPEF files carry these
# capacitance units). The header line is rewritten, so the three files hold the same values.
proc write_corner_spefs {stem {vias lef}} {
  global rc_rules rc_corner_scale
  set_via_resistance $vias
  extract_parasitics -ext_model_file $rc_rules
  write_spef $stem.spef
  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  file delete $stem.spef
  dict for {corner scale} $rc_corner_scale {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "extraction: $stem.spef has no line '*C_UNIT 1 PF'"
    }
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

# Read each corner's SPEF into its own timing corner
proc read_corner_spefs {stem corners} {
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Give every stage the same parasitic estimate
# The platform's single signal value has about three times the resistance of Metal4 and Metal5,
# which is what long nets are routed on, so repair buffered them for wire that never came. The
# resistance is taken from the routed layers of nets over 300 um in run g02 (horizontal: Metal5
# 63%, Metal3 37%; vertical: Metal4 80%, Metal2 20%) and the capacitance from those of all nets
# (horizontal: Metal5 52%, Metal3 48%; vertical: Metal4 60%, Metal2 40%), with the layer values.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -h_resistance 1.00e-03 -v_resistance 1.01e-03 \
      -h_capacitance 1.32e-04 -v_capacitance 1.68e-04
  set_via_resistance $::estimate_via_resistance
}

# Repair slew and capacitance ahead of routing, with the margin that the settings keep
# A layout that sets the margin keeps that share of each limit in hand until route repair,
# which works to the full limits, since nets just under a limit at placement go over once
# they are routed around the SRAMs.
proc repair_design_early {} {
  global early_repair_margin
  if {[info exists early_repair_margin]} {
    repair_design -slew_margin $early_repair_margin -cap_margin $early_repair_margin
  } else {
    repair_design
  }
}

# Share the tie cells of neighbouring SRAM pins
# Repair gives every tied SRAM pin a tie cell of its own. Pins next to each other along the
# SRAM's edge take one tie cell, up to the fanout limit within the span given, and the shared
# nets are dont_touch so that later repairs leave them whole.
proc share_sram_ties {fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  set shared 0
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend srams $inst
    }
  }
  foreach sram $srams {
    set tied [dict create]
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set members [$net getITerms]
      if {[llength $members] != 2 || [llength [$net getBTerms]]} continue
      set tie ""
      foreach member $members {
        if {[string match sg13g2_tie* [[[$member getInst] getMaster] getName]]} {
          set tie [$member getInst]
        }
      }
      if {$tie eq "" || [$tie isDoNotTouch]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend tied [[$tie getMaster] getName] [list $x $iterm $tie $net]
    }
    dict for {master pins} $tied {
      set group {}
      foreach pin [concat [lsort -integer -index 0 $pins] [list {}]] {
        if {[llength $group] && ([llength $pin] == 0 || [llength $group] == $fanout ||
            [lindex $pin 0] - [lindex $group 0 0] > $span * $dbu)} {
          set keep [lindex $group [expr {[llength $group] / 2}]]
          set kept_net [lindex $keep 3]
          foreach member $group {
            if {$member eq $keep} continue
            lassign $member x iterm tie net
            $iterm disconnect
            $iterm connect $kept_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
          }
          $kept_net setDoNotTouch 1
          incr shared
          set group {}
        }
        if {[llength $pin]} {
          lappend group $pin
        }
      }
    }
  }
  puts "ties: SRAM pins share $shared tie cells, $removed taken out"
}

# Find instances by name pattern, with either hierarchy separator
proc find_insts {pattern} {
  set found {}
  set pattern [string map {/ .} $pattern]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {/ .} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Put cells that joined no group into the region where they stand
# The legalizer keeps regions for their members alone, so a repair buffer left outside the
# group of the channel that holds it, or dropped over an SRAM beside it, would be thrown out
# of the channel, often hundreds of microns away. Fixed spare clusters may straddle a region's
# edge and stay out of every group.
proc adopt_loose_cells {} {
  global halo_side
  set block [ord::get_db_block]
  set reach [expr {round($halo_side * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
    if {[string match spare* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_macro 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set over_macro 1
      }
    }
    set nearest ""
    set nearest_distance inf
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && ($nearest_distance <= $reach || $over_macro)} {
      $nearest addInst $inst
      incr adopted
    }
  }
  puts "regions: $adopted loose cells joined the region where they stand"
}
