# Spare cells of vce

# Give the free rectangles of the core, which the SRAMs and their blockages leave
# The core is cut at every blocked box's edges. Free cells are merged up each column first
# and then across columns of the same height, so the middle column stays one rectangle and
# each channel and each end of the north band is one of its own.
proc spare_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > [$core xMin] && $x < [$core xMax]} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > [$core yMin] && $y < [$core yMax]} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  # Merge the free cells up each column
  set columns {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set run_start ""
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set free 0
      if {$j < [llength $ys] - 1} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set free 1
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
            set free 0
            break
          }
        }
      }
      if {$free && $run_start eq ""} {
        set run_start [lindex $ys $j]
      } elseif {!$free && $run_start ne ""} {
        lappend columns [list $x0 $run_start $x1 [lindex $ys $j]]
        set run_start ""
      }
    }
  }

  # Merge neighbouring columns of the same height
  set areas {}
  foreach rect [lsort -integer -index 0 $columns] {
    lassign $rect x0 y0 x1 y1
    set merged 0
    for {set k 0} {$k < [llength $areas]} {incr k} {
      lassign [lindex $areas $k] ax0 ay0 ax1 ay1
      if {$ay0 == $y0 && $ay1 == $y1 && $ax1 == $x0} {
        lset areas $k [list $ax0 $ay0 $x1 $ay1]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend areas $rect
    }
  }
  return $areas
}

# Give the lattice of cluster centres over a rectangle
# The fewest clusters for which half the column pitch plus half the row pitch stays within
# the reach, so that every point of the rectangle has a centre within the reach.
proc spare_lattice {rect reach} {
  lassign $rect x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best ""
  for {set rows 1} {$rows <= 64} {incr rows} {
    set left [expr {$reach - $height / (2.0 * $rows)}]
    if {$left <= 0} continue
    set columns [expr {int(ceil($width / (2.0 * $left)))}]
    set columns [expr {max($columns, 1)}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($x0 + ($i + 0.5) * $width / $columns)}] \
          [expr {round($y0 + ($j + 0.5) * $height / $rows)}]]
    }
  }
  return $points
}

# Find the row that holds a point, or NULL
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Place a list of cells in rows of at most the given width around a centre
# Returns 0 where the rows under the cells are cut or missing.
proc place_cluster {insts cx cy row_width} {
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Fill the rows first-fit, widest cells first
  set lines [list {}]
  set used [list 0]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set k 0} {$k < [llength $lines]} {incr k} {
      if {[lindex $used $k] + $width <= $row_width} {
        lset lines $k [concat [lindex $lines $k] [list $inst]]
        lset used $k [expr {[lindex $used $k] + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend lines [list $inst]
      lappend used $width
    }
  }

  # Snap the block to the site grid and check that every row is whole under it
  set first_row [row_at $cx $cy]
  if {$first_row eq "NULL"} {
    return 0
  }
  set origin_x [[$first_row getBBox] xMin]
  set start_x [expr {$origin_x + (($cx - $row_width / 2 - $origin_x) / $site_width) * $site_width}]
  set base_y [[$first_row getBBox] yMin]
  set base_y [expr {$base_y - ([llength $lines] / 2) * $row_height}]
  set rows {}
  for {set k 0} {$k < [llength $lines]} {incr k} {
    set y [expr {$base_y + $k * $row_height}]
    set row [row_at $start_x $y]
    set end_row [row_at [expr {$start_x + $row_width - 1}] $y]
    if {$row eq "NULL" || $end_row ne $row} {
      return 0
    }
    lappend rows $row
  }

  # Place and fix the cells
  for {set k 0} {$k < [llength $lines]} {incr k} {
    set row [lindex $rows $k]
    set x $start_x
    set y [[$row getBBox] yMin]
    foreach inst [lindex $lines $k] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  return 1
}

# Give the net that reaches the most RESET_B pins, from a driver that is not a tie
proc core_reset_net {} {
  set best NULL
  set best_count 0
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set resets 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [$driver getName]]} continue
    if {$resets > $best_count} {
      set best $net
      set best_count $resets
    }
  }
  return $best
}

# Build the spare clusters over the standard-cell area
# Gates, diodes and ties are dont_touch and their inputs tied low, their outputs open. The
# flops are clocked, reset and scan-enabled from the start with D tied low, and stay free of
# dont_touch until the clock tree is built. Every cell is FIXED, so the placer works around it.
proc insert_spare_cells {} {
  global spare_reach spare_cluster spare_row_width spare_tie spare_tie_fanout spare_clock_gate
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock [$block findNet clk_core]
  set scan_en [$block findNet scan_en]
  set reset [core_reset_net]
  if {$clock eq "NULL" || $scan_en eq "NULL" || $reset eq "NULL"} {
    error "spares: clk_core, scan_en or the core reset net is missing"
  }
  set tie_master [$db findMaster $spare_tie]
  foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set tie_pin [$term getName]
    }
  }

  set reach [expr {round($spare_reach * $dbu)}]
  set row_width [expr {round($spare_row_width * $dbu)}]
  set clusters 0
  set cells 0
  set area 0.0
  set skipped 0
  set gates 0
  foreach rect [spare_areas] {
    lassign $rect x0 y0 x1 y1
    puts [format "spares: area %.1f x %.1f um at (%.1f, %.1f)" [expr {($x1 - $x0) / double($dbu)}] \
        [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    set points [spare_lattice $rect $reach]

    # Give each part of the area a clock gate for its spare flops, in the cluster nearest its middle
    set clock_of_point {}
    set gate_cells_of_point [dict create]
    foreach point $points {
      lappend clock_of_point $clock
    }
    if {[info exists spare_clock_gate]} {
      foreach {members host} [spare_gate_parts $rect $points] {
        set gate_cells [spare_gate $gates $clock $scan_en $reset $tie_master $tie_pin]
        set gated [[[lindex $gate_cells 0] findITerm GCLK] getNet]
        foreach member $members {
          lset clock_of_point $member $gated
        }
        dict set gate_cells_of_point $host $gate_cells
        incr gates
      }
    }

    set point_index 0
    foreach point $points {
      lassign $point cx cy
      set prefix spare$clusters
      set cluster_clock [lindex $clock_of_point $point_index]

      # Create the cluster's cells
      set insts {}
      if {[dict exists $gate_cells_of_point $point_index]} {
        set insts [dict get $gate_cells_of_point $point_index]
      }
      incr point_index
      set inputs {}
      foreach {master_name count} $spare_cluster {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} $master_name]_$k]
          lappend insts $inst
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master_name]} {
              switch -- $pin {
                CLK { $iterm connect $cluster_clock }
                RESET_B { $iterm connect $reset }
                SCE { $iterm connect $scan_en }
                D { lappend inputs $iterm }
              }
            } else {
              lappend inputs $iterm
            }
          }
        }
      }

      # Tie the inputs, at most the tie fanout to a tie cell
      set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
      for {set t 0} {$t < $ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$t]
        set net [odb::dbNet_create $block ${prefix}_tie_${t}_net]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$t * $spare_tie_fanout}] [expr {($t + 1) * $spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend insts $tie
      }

      # Place the cluster, nearer the rectangle's centre where rows are cut
      set mx [expr {($x0 + $x1) / 2}]
      set my [expr {($y0 + $y1) / 2}]
      set done 0
      for {set step 0} {$step <= 8 && !$done} {incr step} {
        set px [expr {round($cx + ($mx - $cx) * $step / 8.0)}]
        set py [expr {round($cy + ($my - $cy) * $step / 8.0)}]
        set done [place_cluster $insts $px $py $row_width]
      }
      if {!$done} {
        error "spares: no room for cluster $clusters at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
      }

      # Keep repair off the gates, diodes and ties
      foreach inst $insts {
        set master [$inst getMaster]
        if {![string match sg13g2_sdf* [$master getName]] && ![regexp {^spare_gate\d+$} [$inst getName]]} {
          $inst setDoNotTouch 1
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
      }
      incr clusters
    }
  }
  puts [format "spares: %d clusters, %d cells, %.2f um2, %d clock gates" $clusters $cells $area $gates]
}

# Split an area's cluster centres into parts no wider or taller than the gate span
# Returns each part's member indices and the index of the centre nearest the part's middle.
proc spare_gate_parts {rect points} {
  global spare_gate_span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $rect x0 y0 x1 y1
  set span [expr {$spare_gate_span * $dbu}]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $span)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $span)))}]
  set parts [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / ($x1 - $x0)))}]
    set row [expr {min($rows - 1, int(($y - $y0) * $rows / ($y1 - $y0)))}]
    dict lappend parts "$column $row" $index
    incr index
  }
  set result {}
  dict for {key members} $parts {
    set mean_x 0.0
    set mean_y 0.0
    foreach member $members {
      lassign [lindex $points $member] x y
      set mean_x [expr {$mean_x + $x / double([llength $members])}]
      set mean_y [expr {$mean_y + $y / double([llength $members])}]
    }
    set host ""
    set host_distance inf
    foreach member $members {
      lassign [lindex $points $member] x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance < $host_distance} {
        set host $member
        set host_distance $distance
      }
    }
    lappend result $members $host
  }
  return $result
}

# Create a spare clock gate whose enable register loads a tie-low cell, with a free tie-high cell
# The gate's test enable is scan_en, so the spare flops shift with their chains. The enable comes
# from a register with the core reset rather than from the tie cell itself, since timing takes a
# tied enable for a stopped clock even in scan shift, which would leave the spare flops and the
# scan inputs that they drive untimed. A metal-only change clocks the part's spare flops by
# moving the register's D from the tie-low cell to the tie-high cell.
proc spare_gate {index clock scan_en reset tie_master tie_pin} {
  global spare_clock_gate
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name spare_gate$index
  set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] $name]
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] ${name}_enable_flop]
  set low [odb::dbInst_create $block $tie_master ${name}_tie_low]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie_high]
  set enable [odb::dbNet_create $block ${name}_enable]
  set held [odb::dbNet_create $block ${name}_low]
  set gated [odb::dbNet_create $block ${name}_clock]
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $scan_en
  [$gate findITerm GATE] connect $enable
  [$gate findITerm GCLK] connect $gated
  [$flop findITerm CLK] connect $clock
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect $scan_en
  [$flop findITerm D] connect $held
  [$flop findITerm Q] connect $enable
  [$low findITerm $tie_pin] connect $held
  $held setDoNotTouch 1
  return [list $gate $flop $low $high]
}

# Mark the spare flops and clock gates dont_touch, once the clock tree holds them
proc fix_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare*_sdf* [$inst getName]] || [regexp {^spare_gate\d+(_enable_flop)?$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count flops dont_touch"
}
