# Patch: the repairs on the routed database that need new cells, other drive
# strengths or new wires, timed on the routed database's own extracted
# parasitics, and the design routed again in detail where they changed
# anything. The flavour swaps that need no new wire come after this stage
# (flow/eco.tcl).
#
# Each repair of the stage answers a miss that the closure run's routed
# databases showed and that no earlier stage can see: clock leaves whose
# detour comes in detailed routing (the bank's 122.4 ps at TT behind one
# in-flight entry gate), setup misses that need a larger driver or a buffer
# (revision B's merge, -11.5 ps), hold misses that need delay cells (the
# top's walk data, -62.1 ps at FF), slew over the limit (46 pins at the
# top), and at the top the partitions' clock feeds, balanced on the global
# routes' estimate, which put the banks' pins 42 ps apart once extracted.
source flow/kit.tcl
read_db build/$::env(DESIGN)/route/route.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set is_top [expr {$::env(LEVEL) eq "zrwa_top"}]

# Parasitics: one extraction, read into every corner by name, and the SDC
# again so that the port budgets count from the mean arrival with the wires
proc load_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OUT)/routed.spef
  }
}
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(OUT)/routed.spef
load_parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics

puts "patch: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The database as routed: every cell's master and place, and every net's
# pins, to find what the repairs touched
proc iterm_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {iterm_key $iterm}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

source flow/grt_settings.tcl
global_route -start_incremental
source flow/clock_leaves.tcl

# Clock leaves. Signoff judges the slew at the flip-flops' and SRAMs' clock
# pins at TT against 60 ps. This stage loads SS and FF, and SS reads at
# least TT: 1.15 times on a leaf that its driver makes slow (the bank's walk
# data leaf: 183.8 ps at SS against 159.1 ps at TT on the global routes),
# 1.05 times on one that its wire makes slow (the bank's 128.7 ps at SS
# against 122.4 ps at TT), so the limit here is 62 ps at SS. A leaf whose
# driver is slow itself takes the next drive
# strength of its kind; a leaf whose wire makes the slew (the bank's
# 122.4 ps at TT: a BUFx12 at 18.2 ps driving seven flip-flops spread over
# 40 by 48 um, with 24 um of M3 in the detour) gets a buffer at the centre
# of its slow sinks, which then drives them alone.
proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF|fake)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [iterm_key $iterm]]
    if {$pin ne ""} {
      lappend pins $iterm $pin [get_property $pin slew_max]
    }
  }
  return $pins
}
proc repair_clock_slew {limit} {
  set buffers {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set gates {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  set sized 0
  set split 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    set sinks [clock_sink_pins $net]
    set worst 0.0
    foreach {iterm pin slew} $sinks {
      set worst [expr {max($worst, $slew)}]
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set own [get_property [sta::find_pin [iterm_key $driver]] slew_max]
    puts "patch: clock net [$net getName] from [$inst getName] ($name), [format %.1f $worst] ps at its slowest sink,\
      [format %.1f $own] ps at the driver"
    if {$own > 0.6 * $worst && [regexp {^((?:BUF|ICG)[^_]*)_(.*)$} $name -> size suffix]} {
      set sizes [expr {[string match ICG* $size] ? $gates : $buffers}]
      set at [lsearch $sizes $size]
      if {$at >= 0 && $at + 1 < [llength $sizes]} {
        set next [lindex $sizes [expr {$at + 1}]]
        set cell [get_lib_cells -quiet */${next}_$suffix]
        if {$cell eq "" && [string match ICG* $next]} {
          set cell [get_lib_cells -quiet */${next}_ASAP7_75t_R]
        }
        if {$cell ne ""} {
          replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [lindex $cell 0]
          puts "patch:   driver to [get_name [lindex $cell 0]]"
          incr sized
          continue
        }
      }
    }
    # The sinks over 80% of the limit, driven from a buffer at their centre
    set loads {}
    set load_iterms {}
    set sum_x 0.0
    set sum_y 0.0
    foreach {iterm pin slew} $sinks {
      if {$slew > 0.8 * $limit} {
        lappend loads $pin
        lappend load_iterms $iterm
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    # The resizer appends a number to the names it is given
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins $loads \
      -location [list $x $y] -buffer_name clkbuf_patch_ -net_name clknet_patch_
    set leaf [[lindex $load_iterms 0] getNet]
    $leaf setSigType CLOCK
    set how ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [hang_beside_leaf [$iterm getInst]]} {
        set how ", beside the leaf buffer on its input net"
      }
    }
    puts "patch:   [llength $loads] sinks on [$leaf getName], driven from a buffer at [format {%.1f %.1f} $x $y]$how"
    incr split
  }
  puts "patch: $sized clock drivers upsized, $split leaves split"
}
repair_clock_slew 62.0

# The top's partition feeds and register trees balanced again on the
# extracted wires, by delay cells that the resizer inserts (cells made by the
# database alone would stop its later repairs, EST-0104)
if {$is_top} {
  source flow/clock_top.tcl
  proc add_delay {name feed_net place delay_cell} {
    set driver ""
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign $place x y
    # The resizer appends a number to the names it is given
    insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] \
      -load_pins [sta::find_pin "[$driver getName]/A"] \
      -location [list $x $y] -buffer_name clkdly_${name}_ -net_name clknet_dly_${name}_
    [[$driver findITerm A] getNet] setSigType CLOCK
  }
  balance_feeds [recover_feeds] 12.0 ""
  # The response register 40 ps after the register mean (flow/clock_top.tcl)
  delay_gate_branch u_response.u_data_gate.u_icg {rsp_data*} 40.0 8.0
}

# Slew and load, then setup, then hold, each on the extracted wires
repair_design -slew_margin 10 -cap_margin 10 {*}[wire_length_args]
# 15 ps of setup margin for the new detailed route, whose wires and clock
# leaves differ from the old ones: revision B's merge repaired fdn_ready into
# fls_ready from -14.2 ps to +8.3 ps here with a margin of 5 ps (pin swaps
# on the path) and read -2.5 ps on its new wires; with 15 ps, +16.3 ps and
# then -1.4 ps. The extracted parasitics stay on each net as it was routed,
# so the gain of a pin swap is read on the old wire; without pin swaps the
# path stayed at -14.2 ps.
# Setup repair runs where a path misses: on revision A's merge, which met
# setup by 8.9 ps, the resizer stopped the session with a segmentation fault
# twice in this repair with the margin of 15 ps
proc worst_setup_slack {} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
if {[worst_setup_slack] < 0} {
  repair_timing -setup -setup_margin 15 -repair_tns 100
}
hold_cells
if {!$is_top} {
  # Shift paths are repaired for hold too, as in the earlier stages
  unset_case_analysis [get_ports {scan_en test_mode}]
}
# The top's AXI4-Lite inputs lost up to 25 ps of hold in the new detailed
# route (revision B's aw_offset[2]: repaired here, -20.2 ps at SS in its
# signoff run), so the top keeps 20 ps. A partition keeps 10 ps: flat timing
# read hold inside a bank 0.8 ps worse than the bank's own run (the
# input-repeater run's revision B, bank 3: u_control.stage_entry[0] into
# u_inflight.entry_slot[158], -0.6 ps at FF where the bank met +0.2 ps)
repair_timing -hold -hold_margin [expr {$is_top ? 20 : 10}] -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal places for new and resized cells alone: every other cell is locked
# while the placer runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What the repairs changed: new, resized or moved cells, and nets whose pins
# changed
set changed_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
# The detailed router does not route a changed net alone here: told to redo
# the 10 changed nets of revision B's merge, it rerouted every net against
# the old wires (198,659 violations in the first pass, then a connectivity
# error). So where anything changed, every signal and clock wire is removed
# and the whole design is routed again on the new global routes (supply
# wires stay).
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
puts "patch: $changed_cells cells new, resized or moved; [dict size $dirty] nets changed"
if {[dict size $dirty] > 0} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "patch: the wires of $removed nets removed for a new detailed route"
  lassign $::env(LAYERS) bottom top_layer
  set_routing_layers -signal $bottom-$top_layer -clock [expr {$is_top ? "M6" : "M4"}]-$top_layer
  detailed_route -output_drc $::env(OUT)/patch_drc.rpt -output_maze $::env(OUT)/maze.log -verbose 1
}
# Where nothing changed the routed database goes on as it was: the global
# router's incremental round in this session took the wires of about half of
# revision A's merge's nets off the database (its signoff run then failed
# routing and DRC on the gaps), so this session's database is not written
if {[dict size $dirty] > 0} {
  global_connect
  write_db $::env(OUT)/patch.odb
} else {
  file copy -force build/$::env(DESIGN)/route/route.odb $::env(OUT)/patch.odb
}
