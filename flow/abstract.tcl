# Views of a partition for the top: an abstract LEF and a Liberty timing model
source flow/kit.tcl
set stage $::env(STAGE)
read_db build/$::env(DESIGN)/$stage/$stage.odb
design_settings
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The model must not count the SDC's port driver into its arcs, because the
# top drives the pins with its own cells
set_drive 0 [all_inputs]
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef build/$::env(DESIGN)/$stage/$stage.spef
}

# With several corners loaded, every model would take the slow corner's
# clock to output, so make runs this once for each corner
if {[llength $::env(CORNERS)] != 1} {
  error "write the views of one corner at a time"
}
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(OUT)/$::env(LEVEL)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef

# Before the clock tree, the clock pin's arcs would carry the delay of a
# single unbuffered clock net to every sink (over a nanosecond). Drop them, so
# that the top sees the partition's registers at its clock pin, as ideal
# clocks are everywhere else at this stage.
if {$stage eq "place"} {
  set path $::env(OUT)/$::env(LEVEL)_$corner.lib
  set lines [split [read [set file [open $path]]] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
