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
switch $stage {
  place {
    estimate_parasitics -placement
  }
  final {
    set_propagated_clock [all_clocks]
    read_spef build/$::env(DESIGN)/$stage/$stage.spef
  }
  default {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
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

# The partition owns M1 to M6 over its whole width between the row ends and
# its whole height, whatever a stage has drawn there so far, so every one of
# those layers gets that obstruction. The abstract is then the same from
# every stage, and the top can start on an earlier stage's views.
set path $::env(OUT)/$::env(LEVEL).lef
set text [read [set file [open $path]]]
close $file
if {![regexp {  OBS\n(.*?)\n  END\n} $text]} {
  error "no obstruction section in $path"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set box [list [expr {[$core xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obstructions "    LAYER $layer ;\n      RECT $box ;\n"
}
append obstructions "  END\n"
regsub {  OBS\n.*?\n  END\n} $text $obstructions text
set file [open $path w]
puts -nonewline $file $text
close $file
