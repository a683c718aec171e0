# Parasitic annotation count of the own checks

# Count the drivers without parasitics in a report_parasitic_annotation -report_unannotated
# text, leaving out outputs with no net or no load (spare cells, logic that a metal-only change
# left without a load), which have no wire to annotate. Gives {whole partly left_out}, or an
# empty list where the report cannot be read.
proc loaded_unannotated {annotation} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    return {}
  }
  set left_out 0
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {Found \d+ partially} $line]} {
      set listing 0
    }
    set pin [string trim $line]
    if {!$listing || $pin eq ""} continue
    set object [get_pins -quiet $pin]
    if {$object eq ""} continue
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL} || (![llength [get_pins -quiet -of_objects $net -filter "direction==input"]] &&
        ![llength [get_ports -quiet -of_objects $net -filter "direction==output"]])} {
      incr left_out
    }
  }
  return [list [expr {$whole - $left_out}] $partly $left_out]
}
