# Timing ECO on the routed database: flavour swaps alone, with the routed
# database's own extracted parasitics at SS and FF. The kit's L, R and SL
# cells share one layout but for their implant, so a swap needs no new
# placement or wire. An ECO that adds buffers needs the detailed router
# again: run on a database read from disk, it routed the whole bank afresh
# (a trial on the first full pass's bank: 503,658 violations 40% into the
# first pass, 14 GB), as long as the first route, so slew and hold are
# repaired before detailed routing instead.
#
# The flow's extraction and signoff's give the same timing: on the first full
# pass's bank both read setup -109.25 ps at SS, and with each corner's
# parasitics read by name, hold -61.99 ps at FF against signoff's -62.0 ps.
source flow/kit.tcl
read_db build/$::env(DESIGN)/patch/patch.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}

# Parasitics: one extraction, read into every corner by name
proc load_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(OUT)/routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OUT)/routed.spef
  }
}
load_parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics
# A swap marks its nets for the global router, which must hold routes of its
# own by then or the session crashes; they are made and never used
lassign $::env(LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock [expr {$::env(LEVEL) eq "zrwa_top" ? "M6" : "M4"}]-$top
global_route -allow_congestion

# A swap stands only where both flavours draw every pin alike, since the
# router's wires end on the old shapes. Some drive strengths draw their pins
# apart between flavours (two opens in the merge's first trial). A refused
# cell is left alone by the later repairs.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set refused_cells [dict create]
proc refuse_pin_changes {} {
  set refused 0
  foreach inst [$::block getInsts] {
    set old [dict get $::before [$inst getName]]
    if {$old eq [[$inst getMaster] getName]} {
      continue
    }
    set old_master [[ord::get_db] findMaster $old]
    if {[pin_shapes $old_master] ne [pin_shapes [$inst getMaster]]} {
      $inst swapMaster $old_master
      set_dont_touch [get_cells [$inst getName]]
      dict set ::refused_cells [$inst getName] 1
      incr refused
    }
  }
  puts "eco: $refused swaps refused for pin shapes"
  return $refused
}

# The top's partition feeds trimmed on the extracted wires (the new detailed
# route of the patch stage moves the trunk's and feeds' wires again)
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/clock_top.tcl
  trim_feeds [recover_feeds] 4.0
  refuse_pin_changes
}

report_worst_slack -max
report_tns
# Setup, again after refusals, so that a path whose swap was refused is
# repaired with another cell
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 3 -sequence vt_swap -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
  if {[refuse_pin_changes] == 0} {
    break
  }
}

# The capturing flip-flop of a path that still misses setup takes the fastest
# flavour, whose setup time is shorter, where its hold keeps 10 ps: the
# resizer's flavour swaps leave flip-flops alone, and revision B's merge
# missed by 1.4 ps into fls_ready (an LVT flip-flop) after its path's gates
# were all SLVT already
set flop_swaps 0
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port] != 1} {
    lappend failing [get_full_name [get_cells -of_objects $end]] [get_full_name $end]
  }
}
foreach {name pin_name} $failing {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set master [get_property $cell ref_name]
  if {[dict exists $::refused_cells $name] || ![regexp {^((?:SDF|DFF)[^_]*)_ASAP7_75t_(L|R)$} $master -> base]} {
    continue
  }
  set hold [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_min]
  set faster [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  if {$faster ne "" && [string is double -strict $hold] && $hold > 10.0} {
    replace_cell $cell $faster
    incr flop_swaps
  }
}
puts "eco: $flop_swaps capturing flip-flops to SLVT"
refuse_pin_changes

# Slew: the driver of every net over its limit takes the fastest flavour
sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
set drivers {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_pins $name]] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
foreach name [lsort -unique $drivers] {
  set cell [get_lib_cells -of_objects [get_cells $name]]
  set faster [regsub {_ASAP7_75t_(L|R)$} [get_name $cell] {_ASAP7_75t_SL}]
  if {$faster ne [get_name $cell] && [llength [get_lib_cells -quiet */$faster]]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  }
}
puts "eco: [llength [lsort -unique $drivers]] drivers of nets over the slew limit"
refuse_pin_changes

# Hold: the cells on the data path of each endpoint that misses hold, the
# launching flip-flop included, take the slower RVT flavour where the setup
# slack at their output keeps 30 ps, on every endpoint under 3 ps of hold:
# the signoff run read the clock-tree run's fifth bank build's input paths
# about 1.2 ps worse than this stage did (-1.0 ps at req_lanes[6]). The
# bank's misses of a few ps on input-port paths (second pass) had no other
# repair that leaves the wires as they are.
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # The cells on each failing path's data arrival, read from the report (a
  # path object held across the resizer's edits crashed the session), are
  # gathered first and swapped after
  set chosen [dict create]
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max 3 -group_path_count 500 -endpoint_path_count 1 -format full
  set report [sta::redirect_string_end]
  set in_data 0
  foreach line [split $report "\n"] {
    if {[string match "*clock network delay*" $line] || [string match "*input external delay*" $line]} {
      set in_data 1
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
      continue
    }
    if {!$in_data || ![regexp {\s(\S+)/(\S+) \((\S+)\)\s*$} $line -> name pin master]} {
      continue
    }
    # The launching flip-flop is swapped too: the bank's last misses were
    # scan shift paths from one flip-flop's output straight into the next
    # one's SI (-3.18 ps at FF after routing), which have no other cell
    if {[regexp {^(DHL|DLL|ICG|fake|zrwa_)} $master]} {
      continue
    }
    if {[dict exists $::refused_cells $name] || [dict exists $chosen $name]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
      continue
    }
    set out [get_pins -quiet [string map {[ \\[ ] \\]} "$name/$pin"]]
    if {$out eq "" || [get_property $out direction] ne "output" || [get_property $out slack_max] < 30} {
      continue
    }
    dict set chosen $name ${base}_ASAP7_75t_R
  }
  dict for {name master} $chosen {
    set slower [lindex [get_lib_cells -quiet */$master] 0]
    if {$slower ne ""} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $slower
      incr hold_swaps
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
}
puts "eco: $hold_swaps hold swaps to RVT"
refuse_pin_changes

report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -violators


# Anything but a flavour swap would need the router again. The swaps are
# written out and made on a fresh copy of the routed database by
# flow/eco_apply.tcl: made in this session, where the global router follows
# the resizer's edits, each swap lost the wires of the swapped cell's nets
# (4 nets for the merge's one swap in the second pass).
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name is new"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
    if {$old_cell ne $new_cell} {
      error "eco: $name changed from $old to $new"
    }
    lappend swaps [list $name $new]
  }
}
puts "eco: [llength $swaps] flavour swaps"
set file [open $::env(OUT)/swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
