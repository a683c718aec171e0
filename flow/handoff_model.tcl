# Timing model of vce at one corner

source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)

# Load this corner alone, with its own parasitics
# With several corners loaded, every model would get the slow corner's clock-to-output.
read_corner_views $corner
read_db $::env(FINAL_DB)
read_spef $::env(MODEL_SPEF)

# Copy the functional constraints without port drivers, derates and uncertainty
# A driver on the clock port would count into every arc, and the chip applies its own derates
# and uncertainty to the model as to any other cell. A revision's file sources the base's, which
# is copied in place of its source line, because the original would bring them back.
proc model_lines {file} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      lappend kept {*}[model_lines $sourced]
    } elseif {![regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
      lappend kept $line
    }
  }
  return $kept
}

set work $::env(HANDOFF_WORK)
set model_sdc {}
foreach file $::env(SDC_FUNC) {
  set copy $work/model_${corner}_[file tail $file]
  set sink [open $copy w]
  puts $sink [join [model_lines $file] \n]
  close $sink
  lappend model_sdc $copy
}

# Time the built trees with scan_en free, so that the scan ports get their arcs too
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
