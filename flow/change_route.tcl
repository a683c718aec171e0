# Routing of the metal-only change of vce

source flow/setup.tcl
set stage_out $::env(STAGE_OUT)

read_views
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

# Read the nets that the change edited
set edited [dict create]
set top [dict create]
set handle [open $::env(CHANGE_REPORT)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "net"} {
    dict set edited [lindex $line 1] 1
  } elseif {[lindex $line 0] eq "top"} {
    dict set top [lindex $line 1] 1
  }
}
close $handle

# Take the wires off the edited nets, and give each Via4 that one keeps a landing pin
# Via4 and Metal5 may not change, so an edited net keeps its vias and wires above Metal4, and
# the router joins the net to each kept via through a pin on the via's Metal4 pad. The pins go
# again before the DEF is written.
set landings {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set metal4 [[ord::get_db_tech] findLayer Metal4]
dict for {name unused} $edited {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pads {}
  if {[dict exists $top $name]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal4} {
          lappend pads [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  set index 0
  foreach pad $pads {
    set bterm [odb::dbBTerm_create $net "${name}_landing$index"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal4 {*}$pad
    $bpin setPlacementStatus FIRM
    lappend landings $bterm
    incr index
  }
}
puts "change route: [llength $landings] landing pins on kept Via4"

# Hold every other net's wires as special wires
# The router moves the wires of routed nets near its work, FIXED or not, so the wires that the
# change keeps are turned into special wires, which it only routes around. They are taken off
# again before the DEF is written, and only the edited nets are taken from it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net $special
}
puts "change route: [expr {[llength $held] / 2}] nets held, [dict size $edited] nets to route"

# Route the edited nets on Metal2 to Metal4
set_routing_layers -signal $change_layers -clock $change_layers
global_route -verbose
detailed_route -output_drc $stage_out/route_drc.rpt \
    -bottom_routing_layer [lindex [split $change_layers -] 0] \
    -top_routing_layer [lindex [split $change_layers -] 1] \
    -verbose 1
check_antennas -report_file $stage_out/antenna.rpt

# Give the held nets back their plain form, drop the landing pins and write the edited nets
foreach bterm $landings {
  odb::dbBTerm_destroy $bterm
}
foreach {net special} $held {
  odb::dbSWire_destroy $special
  $net clearSpecial
}
write_def $stage_out/$design.def
