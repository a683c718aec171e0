# Changed instance count of the ECO layout

set check_name check_eco_count
source scripts/check_eco_common.tcl

set base [read_layout $::env(ECO_BASE_DEF)]
set eco [read_layout $::env(ECO_DEF)]

# Sort an instance by its master's LEF class
proc group_of {inst} {
  switch -- [[$inst getMaster] getType] {
    CORE_SPACER {return filler}
    CORE_ANTENNACELL {return diode}
    default {return logic}
  }
}

# Count added, removed, resized and moved instances in each group
# An instance that was both resized and moved counts once, as resized.
foreach group {logic diode filler} {
  foreach change {added removed resized moved} {
    set count($group,$change) 0
    set names($group,$change) {}
  }
}
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set before [$base findInst $name]
  set group [group_of $inst]
  if {$before eq "NULL"} {
    set change added
  } elseif {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
    set change resized
  } elseif {[$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
    set change moved
  } else {
    continue
  }
  incr count($group,$change)
  lappend names($group,$change) $name
}
foreach inst [$base getInsts] {
  if {[$eco findInst [$inst getName]] eq "NULL"} {
    set group [group_of $inst]
    incr count($group,removed)
    lappend names($group,removed) [$inst getName]
  }
}

# Print the counts of each group
set titles {logic "logic cells" diode "antenna diodes" filler "filler cells"}
foreach {group title} $titles {
  puts [format "check_eco_count: %-14s %6d added, %6d removed, %6d resized, %6d moved" $title \
      $count($group,added) $count($group,removed) $count($group,resized) $count($group,moved)]
  foreach change {added removed resized moved} {
    if {$count($group,$change)} {
      puts "check_eco_count: $title $change[examples [lsort $names($group,$change)]]"
    }
  }
}

# Hold every changed instance to the limit, filler cells included
set limit 1500
set changed 0
foreach group {logic diode filler} {
  incr changed [expr {$count($group,added) + $count($group,resized) + $count($group,moved)}]
}
verdict [expr {$changed <= $limit}] changed_instances \
    "$changed added, resized or moved against at most $limit (logic cells, antenna diodes and filler cells)"

finish
