# Flat chip for the timing and clock checks: every level's netlist and
# parasitics at one corner, the top's SDC of one mode, clocks propagated

set failures 0
proc item {name ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  exit [expr {$::failures > 0}]
}
proc need {path} {
  if {![file readable $path]} {
    item "read $path" 0 "missing"
    finish
  }
  return $path
}

# A corner's SPEF in a views folder, whichever case the corner is named in
proc spef_of {folder} {
  foreach path [glob -nocomplain -directory $folder/parasitics *.spef] {
    if {[string equal -nocase [file tail $path] $::corner.spef]} {
      return $path
    }
  }
  return [need $folder/parasitics/$::corner.spef]
}

# Level of a pin or port by its hierarchical name
proc level_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $first] && $first ne $name ? $first : "top"}]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports
sta::set_thread_count $::env(THREADS)

# Timing views of the corner. Message 1212 is the one that the kit's own
# suppression list names.
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {ss SS ff FF tt TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists, partitions first
set views [dict create top $::env(TOP_VIEWS) zrwa_bank $::env(BANK_VIEWS) zrwa_merge $::env(MERGE_VIEWS)]
foreach level {zrwa_bank zrwa_merge top} {
  read_verilog [need [dict get $views $level]/layout/final.v]
}
sta::redirect_string_begin
link_design zrwa_top
set link_log [sta::redirect_string_end]

# Every partition instance must be linked to its own netlist, and a cell
# without a timing view may only stand unconnected (taps and fill)
set partitions [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {zrwa_bank zrwa_merge}} {
    dict set partitions [get_full_name $cell] $master
  }
}
set unlinked {}
dict for {name master} $partitions {
  if {![get_property [get_cells $name] is_hierarchical]} {
    lappend unlinked $name
  }
}
item "partitions" [expr {[dict size $partitions] == 5 && $unlinked eq ""}] \
  "[dict size $partitions] found[expr {$unlinked eq {} ? {} : ", no netlist for $unlinked"}]"
set black_boxes {}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_log] {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $module" *] {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      lappend black_boxes [get_full_name $cell]
    }
  }
}
item "timing views" [expr {$black_boxes eq ""}] \
  [expr {$black_boxes eq {} ? "every connected cell has one" :
    "[llength $black_boxes] connected cells without one, first [lrange $black_boxes 0 2]"}]

# Parasitics: the top's, then each partition's under its instance
set spefs [list {} [spef_of [dict get $views top]]]
dict for {name master} $partitions {
  lappend spefs $name [spef_of [dict get $views $master]]
}
sta::redirect_string_begin
foreach {name path} $spefs {
  if {$name eq ""} {
    read_spef $path
  } else {
    read_spef -path $name $path
  }
}
set spef_log [sta::redirect_string_end]
set spef_problems [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
item "parasitics read" [expr {$spef_problems eq ""}] \
  [expr {$spef_problems eq {} ? "top and [dict size $partitions] partitions" :
    "[llength $spef_problems] messages, first: [lindex $spef_problems 0]"}]

# Constraints. The tree is built, so the SDC's port budgets count from the
# propagated clock arrival, as in sign-off. The SDC counts them from the
# register nearest the mean clock arrival (at_mean_arrival), which in the
# flat chip is measured over every register, the partitions' included: on
# the flat-setup run's top A it chose a bank register (u_bank_0's
# u_allocator.prefetch[15], the mean of all 17,037 registers 542.9 ps at
# SS against 530.2 ps for the top's 4,224), so that every input port's
# budget began 12.7 ps later than in the top's own signoff run, and flat
# setup read the command inputs at -4.7 ps where signoff read +8.7 ps.
# The specification's budgets count from the port registers, which are the
# top's, so the check reads the SDC with the reference pin of each clock
# that the top's own signoff run chose at this mode and corner (its timing
# record, timing/MODE/CORNER/sta.tsv); a clock without one there fails.
set ::clock_tree_built 1
set file [open [need $::env(SDC)]]
set text [read $file]
close $file
set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival [A-Za-z_0-9]+\]} $text]]
# An SDC with the budgets resolved to numbers (the hand-off's) needs no record
set references [dict create]
if {[llength $calls]} {
  set record [need $::env(TOP_VIEWS)/timing/$mode/[string toupper $corner]/sta.tsv]
  set file [open $record]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ne "set_input_delay"} {
      continue
    }
    set clock [lindex $fields [expr {[lsearch -exact $fields -clock] + 1}]]
    set at [lsearch -exact $fields -reference_pin]
    if {$at > 0 && [regexp {^clocks:(.+)$} $clock -> clock_name]
        && [regexp {^pins:(.+)$} [lindex $fields [expr {$at + 1}]] -> pin_name]} {
      dict set references $clock_name $pin_name
    }
  }
  close $file
}
foreach call $calls {
  regexp {at_mean_arrival ([A-Za-z_0-9]+)} $call -> clock_name
  if {![dict exists $references $clock_name]} {
    item "port budget reference $clock_name" 0 "no reference pin in $record"
    set no_reference 1
    continue
  }
  set pin_name [dict get $references $clock_name]
  item "port budget reference $clock_name" 1 "$pin_name, as in the top's signoff run"
  set escaped [string map {[ \\[ ] \\]} $pin_name]
  set text [string map [list $call "\[list -clock $clock_name -reference_pin \[get_pins {$escaped}\]\]"] $text]
}
if {[info exists no_reference]} {
  finish
}
set file [open $reports/flat.sdc w]
puts $file "# Written by flow/checks/flat.tcl from $::env(SDC)[expr {[llength $calls] ? ", with the reference pins of $record" : ""}]"
puts -nonewline $file $text
close $file
read_sdc $reports/flat.sdc
set_propagated_clock [all_clocks]

# The top's SDC sees no macro, so the typical-only macros get here the same
# 10% derate that the partitions' own SDCs give them
set macro_cells [get_lib_cells [lmap macro $macros { string cat */ $macro }]]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Nets without parasitics. A driver that loads nothing (an unused port, a
# tree's dummy load) has no net in any SPEF and is left out.
proc has_loads {name} {
  set pin [sta::get_port_pin_error pin $name]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[has_loads $name]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
item "parasitics $corner" [expr {$missing eq ""}] \
  [expr {$missing eq {} ? "every loaded net annotated ($unloaded unloaded drivers)" :
    "[llength $missing] drivers without parasitics, first [lrange $missing 0 2]"}]
