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
source flow/clock_tree.tcl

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
    # A larger driver only where the driver's own edge makes most of the
    # slew: at 0.6 the second and third bank builds upsized in-flight entry
    # leaves that read 45.9 ps at the driver and 74.5 ps at the far sinks,
    # which then read 78.3 ps at TT in signoff's extraction
    if {$own > 0.75 * $worst && [regexp {^((?:BUF|ICG)[^_]*)_(.*)$} $name -> size suffix]} {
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
    # The sinks over 80% of the limit, driven from a buffer at their centre.
    # Where that is most of the leaf, its wire sets the slew all over, and
    # a buffer at their centre would stand where the leaf buffer stands and
    # hang behind it: the half of the leaf's sinks farther from its buffer
    # moves instead (the clock-tree run's first bank build so split 10 of
    # the in-flight table's entry leaves, 14 sinks over 35 by 35 um at up to
    # 130 ps, and put them 40 to 60 ps after the rest).
    set slow {}
    set all {}
    foreach {iterm pin slew} $sinks {
      set box [$iterm getBBox]
      set item [list [list $iterm $pin] [$box xCenter] [$box yCenter]]
      lappend all $item
      if {$slew > 0.8 * $limit} {
        lappend slow $item
      }
    }
    if {[llength $all] >= 4 && [llength $slow] >= 0.75 * [llength $all]} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set farthest -1.0
      foreach group [tree_groups $all [expr {([llength $all] + 1) / 2}] inf] {
        lassign [tree_centre $group] group_x group_y
        set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set slow $group
        }
      }
    }
    set loads {}
    set load_iterms {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $slow {
      lassign $item pair x y
      lappend load_iterms [lindex $pair 0]
      lappend loads [lindex $pair 1]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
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

# SRAM clock buffers of an earlier clock tree stage: a BUFx8 at least 8 um
# inside the die's edge (flow/clock_tree.tcl), where the edge's static drop
# is lower
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $::sram_clock_cell} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$::sram_clock_cell] 0]
  }
  inset_sram_buffer $inst
}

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
  delay_gate_branch {*}$::response_branch 8.0
}

# Slew and load, then setup, then hold, each on the extracted wires. The
# top's scan controls are held at 0 by the functional SDC, and the resizer
# skips a constant net, so their nets are repaired with them free: the
# clean-build run's top B kept scan_en's net, from a placement repeater to
# 34 scan-input gates across the die, at 339.8 ps of slew at SS in its
# signoff run (limit 320).
if {$is_top} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 10 -cap_margin 10 {*}[wire_length_args]
if {$is_top} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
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
# Sizes, flavours and pin swaps come first, and buffers only where they
# leave a miss: with the incremental global routes loaded, the buffer moves
# on revision A's merge (-1.27 ps) stopped the session with RSZ-0074, a net
# of three pins whose global route reached one of its two loads (RTL-repair
# run)
if {[worst_setup_slack] < 0} {
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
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
# signoff run), so the top keeps 20 ps. So does a partition: its input
# paths lost 8 to 13 ps of hold at FF from this stage's repair to the final
# extraction (the clock-tree run's third bank build: repaired to +2.5 ps
# here with 10 ps, -5.1 ps at the final stage, the request queue's and the
# arbiter's inputs and an SRAM's write data), and flat timing read hold
# inside a bank 0.8 ps worse than the bank's own run besides
# Hold buffers may not take setup below 10 ps: the clock-tree run's first
# bank build put a 140 ps delay cell (HB4xp67) on the input req_valid here
# and its request queue then missed setup by 97.7 ps
# The SRAMs' clock pins keep 40 ps more in this repair (48 ps of hold
# uncertainty for the 8 ps of the SDC, taken off again below). A net that
# this stage's repairs make or change has no extracted parasitics until the
# new detailed route, and the SRAM clock buffers are changed and moved here:
# in the clock-tree run's fifth bank build, table SRAM 3's write data
# wd_in[72] read -21.8 ps at FF on this stage's routed result (its launching
# flip-flop cloned by the setup repair, the SRAM's buffer made a BUFx8 and
# moved inside the die's edge), after this repair had passed it within its
# margin, and the timing ECO's flavour swaps left -10.0 ps. The SRAM inputs
# have hundreds of ps of setup, which the repair's setup margin guards.
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] \
  -filter "name == clk || name == wclk || name == rclk"]
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold 48 $sram_clock_pins
}
repair_timing -hold -hold_margin 20 -setup_margin 10 -max_buffer_percent 10

# A delay cell of the hold repair on a path that then misses setup takes the
# largest smaller cell that keeps 10 ps of hold on every path through it (read
# with the test controls free, as repaired) and misses setup less (read in
# the functional mode). The setup margin above did not stop the repair: on
# the clock-tree run's second bank build it still put an HB4xp67 (146 ps at
# SS) on the input req_valid, where the request queue's registers then
# missed setup by 111.0 ps and held 51.2 ps of hold at FF.
proc pin_slack {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}
proc functional_setup {pin} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set value [pin_slack $pin max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $value
}
proc shrink_hold_cells {} {
  set smaller {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] && [regexp {^HB} [get_property $inst ref_name]]} {
        dict set cells $name 1
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach name [dict keys $cells] {
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    if {![regexp {^(HB[0-9]xp67|BUFx2)_ASAP7_75t_(L|R|SL)$} $original -> base flavour]} {
      continue
    }
    set best $original
    set best_setup [functional_setup $name/Y]
    set start $best_setup
    foreach candidate [lrange $smaller [expr {[lsearch $smaller $base] + 1}] end] {
      set cell [lindex [get_lib_cells -quiet */${candidate}_ASAP7_75t_$flavour] 0]
      if {$cell eq ""} {
        continue
      }
      replace_cell $inst $cell
      if {[pin_slack $name/Y min] < 10.0} {
        break
      }
      set setup [functional_setup $name/Y]
      if {$setup > $best_setup} {
        set best [get_name $cell]
        set best_setup $setup
      }
    }
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
    set hold [pin_slack $name/Y min]
    # Still short of setup with the smallest cell: the cell goes where the
    # hold of its loads holds 10 ps without it
    if {$best_setup < 0 && [string match BUFx2_* $best]} {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
      set load_names [lmap pin $loads {get_full_name $pin}]
      remove_buffers $inst
      if {[$::block findInst $name] ne "NULL"} {
        puts "patch: hold cell $name ($original), setup [format %.1f $start] ps: $best, not taken out by the resizer"
        continue
      }
      set worst 1e9
      foreach load $load_names {
        set worst [expr {min($worst, [pin_slack $load min])}]
      }
      if {$worst >= 10.0} {
        puts "patch: hold cell $name ($original), setup [format %.1f $start] ps: taken out, hold [format %.1f $worst] ps"
        continue
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */$best] 0] -load_pins [get_pins $load_names] -buffer_name hold_kept_
      set best "$best (taken out, hold [format %.1f $worst] ps, and put back)"
    }
    puts "patch: hold cell $name ($original), setup [format %.1f $start] ps: $best, setup [format %.1f $best_setup] ps,\
      hold [format %.1f $hold] ps"
  }
}
shrink_hold_cells

# A delay cell drives a short wire only: a new one whose net spans more than
# 60 um (half perimeter of its pins) gets a BUFx4 after it for all its loads.
# The repair reads a new net on ideal wires, so it sees no slew there: with
# the SRAMs' 40 ps above, the trial of this stage on the clock-tree run's
# fifth bank build put HB4xp67 cells in front of the insert unit's field
# registers, each driving 3 or 4 write data gates at the table SRAMs 84 to
# 92 um apart, and the routed result read 344 to 429 ps of slew at SS on 14
# such nets against the limit of 320 ps. Its delay cells on nets of up to 67
# um stayed within the limit. The paths into the SRAMs' write data have
# hundreds of ps of setup.
proc buffer_long_hold_nets {before_cells} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] || ![regexp {^hold[0-9]+$} $name]
        || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$span <= 60.0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    # Beside the delay cell, which then drives a short wire
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_drive_
    incr buffered
    puts "patch: hold cell $name drives [llength $loads] loads over [format %.1f $span] um: BUFx4 after it"
  }
  puts "patch: $buffered delay cells on long nets given a buffer"
}
buffer_long_hold_nets $before_cells
if {[llength $sram_clock_pins] > 0} {
  unset_clock_uncertainty -hold $sram_clock_pins
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal places for new, resized and moved cells alone: every other cell is
# locked while the placer runs. A cell that this stage moved is legalized
# too: revision B's merge had an SRAM clock buffer that the stage set 8 um
# inside the die's edge off the site grid, and the placement check failed
# (DPL-0033, 4-thread build of the RTL-repair run).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now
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
