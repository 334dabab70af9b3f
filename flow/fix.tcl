# Physical ECO on the routed database: the last repairs that need new cells
# or new wires, made in place on the timing ECO's database (flow/eco.tcl),
# with only the nets that they touch routed again. The patch stage routes the
# whole design afresh after its repairs, and that new route moved the top's
# slack by tens of ps (revision B's top: +15.5 ps on the old wires, -93.8 ps
# on the new ones, response-path record), so that each round of it brought
# new misses. This stage keeps every untouched wire.
#
# Its repairs answer the misses of the response-path run's top signoff runs:
# constant outputs driven across the die from one tie cell, clock pins far
# from their leaf buffer (clock slew at TT), long partition outputs over the
# slew limit, and setup and hold on the extracted wires.
source flow/kit.tcl
# The first pass reads the timing ECO's database; a second pass reads the
# first one's, with every wire extracted as routed (FIX_FROM=fix)
set from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "eco"}]
read_db build/$::env(DESIGN)/$from/$from.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set is_top [expr {$::env(LEVEL) eq "zrwa_top"}]
lassign $::env(LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [expr {$is_top ? "M6" : "M4"}]-$top_layer

# Parasitics: one extraction, read into every corner by name, and the SDC
# again so that the port budgets count from the mean arrival with the wires
proc load_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
# Paths into a partition are repaired with 30 ps more setup uncertainty than
# the SDC's 32 ps, at the partitions' clock pins alone. The partitions'
# timing views hold each input's setup as one figure, and flat timing reads
# those paths worse than the views do even with a sharp edge at the pin:
# by 18.4 ps on revision A's third pass (the top's view -22.5 ps, flat
# -40.8 ps, command_data[125] into bank 3's head_valid) and by 18.8 ps on
# B's (-48.5 and -67.3 ps), and by 36 ps with 120 ps of slew at the pin
# (A's route-repair top: +5.6 and -30.4 ps). Hold keeps the SDC's 8 ps. The
# figure serves the repairs of this stage only; signoff and the other
# stages read the SDC as it stands.
proc partition_input_margin {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [sta::find_pin [$inst getName]/core_clk]
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -setup 62 $pins
    set_clock_uncertainty -hold 8 $pins
  }
}
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(OUT)/$name.spef
  load_parasitics $::env(OUT)/$name.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  partition_input_margin
  load_parasitics $::env(OUT)/$name.spef
}
extract routed

proc report_state {label} {
  puts "fix: $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

# Late clock sinks of the bank. The specification's clock budget puts the
# bank's latest sink at most 260 ps behind its pin at SS, and the flat top
# counts on it: the rewrite-rate run's bank reached its in-flight entry
# registers at up to 303 ps, and the flat top at 623.4 ps against 600. Every
# buffer and clock gate above a sink later than 255 ps takes its SLVT
# flavour, which has the same footprint and pins, so every wire stays. The
# swaps come ahead of the incremental global routing, which would otherwise
# take the wires of every net on a swapped cell: done inside it (with the
# gates made ICGx5), they sent 382 clock nets to the detailed router, which
# left a leaf at 254 ps of slew at TT (the slot-reuse run's first bank).
proc clock_cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $cells
}
if {$::env(LEVEL) eq "zrwa_bank"} {
  set late_limit 255.0
  set late 0
  set latest 0.0
  set slow_cells [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|fake)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {$arrival > $late_limit} {
        incr late
        foreach cell [clock_cells_above $iterm] {
          dict set slow_cells [$cell getName] $cell
        }
      }
    }
  }
  set swaps 0
  foreach cell [dict values $slow_cells] {
    set name [[$cell getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} fast]} {
      continue
    }
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} {
      $cell swapMaster $master
      incr swaps
    }
  }
  set after 0.0
  foreach pin [all_registers -clock_pins] {
    set after [expr {max($after, [get_property $pin arrival_max_rise])}]
  }
  puts "fix: $late clock sinks later than $late_limit ps at SS (latest [format %.1f $latest] ps);\
    $swaps clock cells above them swapped to SLVT, latest register now [format %.1f $after] ps"
}

# The database as routed: every cell's master and place, every net's pins,
# and every routed net's wire length, to find what the repairs touched and
# to show afterwards which wires the router changed
proc iterm_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {iterm_key $iterm}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
# A wire's size in the database, its entries and their data, stands for it
proc wire_key {wire} {
  return "[$wire count]/[$wire length]"
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
set before_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set before_wires [$net getName] [wire_key [$net getWire]]
  }
}

# The resizer's edits need global routes in the session
source flow/grt_settings.tcl
global_route -allow_congestion
global_route -start_incremental

# 1. Constant outputs. Synthesis drives each constant output from one tie
# cell through a buffer, and placement put the tie and the buffers at the
# west end: revision A's axil_bresp[0] and axil_rresp[0] (north edge, about
# 413 um east) were driven over some 400 um of wire with 516 ps of slew at
# SS, which the resizer's slew repair skips as constant nets. Each output
# port whose driver, or the buffer's input, is a tie cell more than 20 um
# away gets a tie cell of its own beside its pin, and the buffer goes.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}
set ties 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  # Only a port net that joins its driver and the pin alone
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  set driver [lindex $iterms 0]
  set inst [$driver getInst]
  set buffer ""
  set tie ""
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set tie $driver
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    set in [[$inst findITerm A] getNet]
    if {$in ne "NULL"} {
      set tie [tie_driver $in]
      set buffer $inst
    }
  }
  if {$tie eq ""} {
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  lassign [centre [[$tie getInst] getBBox]] tie_x tie_y
  set distance [expr {(abs($pin_x - $tie_x) + abs($pin_y - $tie_y)) / double($dbu)}]
  if {$distance <= 20.0} {
    continue
  }
  set master [[$tie getInst] getMaster]
  set output [[$tie getMTerm] getName]
  set new [odb::dbInst_create $block $master tie_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]]
  # Beside the pin, inside the core: the legaliser takes it to the nearest row
  set die [$block getDieArea]
  set x [expr {min(max($pin_x, [$die xMin] + 5 * $dbu), [$die xMax] - 5 * $dbu)}]
  set y [expr {min(max($pin_y, [$die yMin] + 5 * $dbu), [$die yMax] - 5 * $dbu)}]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  set old [$inst getName]
  set tie_net [$tie getNet]
  odb::dbInst_destroy $inst
  # A tie cell left with no load goes too
  if {$buffer ne "" && [llength [$tie_net getITerms]] == 1} {
    set old "$old and [[$tie getInst] getName]"
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  [$new findITerm $output] connect $net
  puts "fix: [$bterm getName] tied by [$new getName] ([$master getName]) beside its pin, in place of $old\
    [format %.1f $distance] um away"
  incr ties
}
puts "fix: $ties constant outputs given a tie cell beside their pin"

# 2. Clock pins far from their leaf buffer. Signoff judges clock slew at TT
# against 60 ps; this session loads SS and FF, and SS reads 1.05 to 1.15 times
# TT (patch stage), so 60 ps here leaves at most 57 ps at TT. The patch stage gave a
# slow leaf a larger driver where the driver's own slew was over 60% of the
# slowest sink's, and so took revision A's leaf 57 (52.6 ps at the driver,
# 85.0 ps at SS at u_spine.granted[1], 75 um away) from BUFx8 to BUFx12,
# which left 70.9 ps at TT. A sink whose slew exceeds its driver's by more
# than 10 ps owes it to the wire: those sinks get a buffer at their centre.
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
# Split clock buffers hang beside their leaf buffer (flow/clock_leaves.tcl)
source flow/clock_leaves.tcl
# Split buffers of an earlier pass that still hang on their leaf net move up
set rehung {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_fix_* [$inst getName]]} {
    set leaf [[$inst findITerm A] getNet]
    if {$leaf ne "NULL" && [hang_beside_leaf $inst]} {
      lappend rehung "[$inst getName] from [$leaf getName]"
    }
  }
}
puts "fix: [llength $rehung] split clock buffers of an earlier pass hung beside their leaf buffer: [join $rehung {; }]"
set split 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  set sinks [clock_sink_pins $net]
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  set own [get_property [sta::find_pin [iterm_key $driver]] slew_max]
  set loads {}
  set load_iterms {}
  set sum_x 0.0
  set sum_y 0.0
  set worst 0.0
  foreach {iterm pin slew} $sinks {
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.8 * 60.0 && $slew > $own + 10.0} {
      lappend loads $pin
      lappend load_iterms $iterm
      lassign [centre [$iterm getBBox]] box_x box_y
      set sum_x [expr {$sum_x + $box_x}]
      set sum_y [expr {$sum_y + $box_y}]
    }
  }
  if {$worst <= 60.0} {
    continue
  }
  puts "fix: clock net [$net getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]),\
    [format %.1f $worst] ps at its slowest sink, [format %.1f $own] ps at the driver"
  if {[llength $loads] == 0} {
    puts "fix:   no sink owes its slew to the wire: left to the listed misses"
    continue
  }
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  # The resizer appends a number to the names it is given
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins $loads \
    -location [list $x $y] -buffer_name clkbuf_fix_ -net_name clknet_fix_
  set leaf [[lindex $load_iterms 0] getNet]
  $leaf setSigType CLOCK
  set how ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [hang_beside_leaf [$iterm getInst]]} {
      set how ", beside the leaf buffer on its input net"
    }
  }
  puts "fix:   [llength $loads] sinks on [$leaf getName], driven from a buffer at [format {%.1f %.1f} $x $y]$how"
  incr split
}
puts "fix: $split clock leaves split"

# 2b. Port registers far from the mean clock arrival. Signoff holds the
# registers on port paths within 5% of the period (53.3 ps) of the mean
# arrival at every corner; revision B's u_spine.walk_east[73] sat 63.8 ps
# after it at SS on a leaf of counters (clkbuf_leaf_80, 73 ps behind its
# driver). Such a register moves to a clock net that reaches within 60 um
# of it, behind the same clock gate or root, at most 40 ps from the mean
# there, the nearest first and the one that moves it least (below).
proc clock_source {net} {
  # The first clock gate or port above a clock net, which a register must
  # keep when it changes leaves
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
# Registers within 51 ps stay where they are: on revision B's top the next
# ones were the return queue's ready_near (+50.3 ps at SS), which captures
# rsp_ready and gains from its late clock, and cpy_ready_seen (+48.9 ps)
set skew_limit 51.0
# Each register is measured as signoff measures it: the mean of its early
# and late arrival at a corner, against the mean of its clock's registers
# at that corner (clock gates and partitions are no sinks), at every corner
# of the stage, and its offset is the one furthest from zero. Measured at
# SS alone up to the flat-setup run, where revision B's cpy_ready_seen sat
# 53.5 ps before the mean at FF (signoff's port_skew/func/FF, limit 53.3 ps),
# which the stage had not read.
proc register_offset {pin} {
  # The arrivals are read from the timer's paths, which an edit clears until
  # the timing is brought up to date
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $times] != 1} {
    return ""
  }
  set clock [lindex [dict keys $times] 0]
  set offset ""
  foreach corner $::env(CORNERS) {
    if {![dict exists $times $clock $corner]} {
      return ""
    }
    if {![dict exists $::clock_means $clock $corner]} {
      dict set ::clock_means $clock $corner [mean_clock_arrival $clock $corner]
    }
    set here [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - [dict get $::clock_means $clock $corner]}]
    if {$offset eq "" || abs($here) > abs($offset)} {
      set offset $here
    }
  }
  return $offset
}
set clock_means [dict create]
set data_ports {}
foreach port [all_inputs] {
  if {![regexp {^(scan_|test_mode|.*_rst_n$|.*_clk$)} [get_name $port]]} {
    lappend data_ports $port
  }
}
set port_registers [dict create]
# Registers that a data input reaches, or that reach an output, through
# combinational logic and the partitions' arcs, by their database names
# (which escape the brackets that the timer's names show plain)
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 1} {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
# Candidate clock nets: leaves, which a buffer drives and registers load,
# measured at their first register, and the nets above them, tapped where
# they reach a leaf buffer's input. On revision B's top every leaf within
# 60 um of walk_east[73] sat 44 to 65 ps after the mean (the register
# tree's east branches are late): the register can only move up the tree,
# onto the net into its own leaf buffer (leaf 80, whose own delay was 73 ps,
# 40 um from the register; the buffer that drives that net stands 112 um
# away). Joined to that net directly, the register hung on a 37 um branch
# of it with 214.5 ps of slew at SS (the physical-ECO run's second pass),
# which the second pass's slew repair then buffered at the register, and
# signoff read it 64.1 ps late again. A register that moves up the tree
# therefore gets a buffer of its own beside the leaf buffer whose input is
# the tap, and the long wire is that buffer's. Such a buffer was counted at
# 20 ps in the route-repair run's first pass and took 52 ps there: the taps
# on clknet_3_7_0, where its BUFx12 drives 21 leaf buffers, see 89 to
# 107 ps of slew at SS, which is also why every leaf under it takes 81 to
# 85 ps (leaf 46 elsewhere: 61 ps). A tap's buffer now counts 20 ps, half
# the tap's slew over 20 ps, and 0.1 ps a um of the wire to the register;
# a tap may be 120 um away, since that wire is driven by a buffer of its
# own, while a leaf joined directly stays within 60 um. The route-repair
# run's second pass so took walk_east[73] to the net above clknet_3_7_0,
# 112.7 um away: its arrival at SS came within 3 ps of the mean, but the
# one BUFx8 at the tap drove the whole wire (44 um of it on M4) and the
# register's clock pin read 105.9 ps of slew at SS and 97.0 ps at TT. A tap
# farther than 60 um now gets a second buffer half way, counted at 20 ps
# as well.
set leaves {}
foreach net $clock_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [clock_source $net]
  set count [llength [$net getITerms]]
  set sinks [clock_sink_pins $net]
  foreach {iterm pin slew} $sinks {
    if {[set offset [register_offset $pin]] ne ""} {
      lassign [centre [[$driver getInst] getBBox]] x y
      lappend leaves [list $net $offset $x $y $source $count leaf]
      break
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
      continue
    }
    set tap_pin [sta::find_pin [iterm_key $iterm]]
    set offset [register_offset $tap_pin]
    if {$offset ne ""} {
      lassign [centre [$load getBBox]] x y
      set tap_slew [get_property $tap_pin slew_max]
      lappend leaves [list $net [expr {$offset + 20.0 + 0.5 * max(0.0, $tap_slew - 20.0)}] $x $y $source $count tap]
    }
  }
}
set moved 0
set furthest {"" 0.0}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [set clock_iterm [$inst findITerm CLK]] eq "NULL" || [set net [$clock_iterm getNet]] eq "NULL"} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set off [register_offset [sta::find_pin [iterm_key $clock_iterm]]]
  if {$off ne "" && abs($off) > abs([lindex $furthest 1])} {
    set furthest [list $name $off]
  }
  if {$off eq "" || abs($off) <= $skew_limit} {
    continue
  }
  set source [clock_source $net]
  lassign [centre [$inst getBBox]] reg_x reg_y
  # The register moves the least that brings it within 40 ps of the mean: a
  # register stands far from the mean for its paths, and on the flat-setup
  # run's revision B cpy_ready_seen, 53.5 ps early at FF, taken to a leaf
  # about 5 ps from the mean, read -5.2 ps of hold on its input, which the
  # hold repair could not mend
  set aim [expr {$off > 0 ? 40.0 : -40.0}]
  set best ""
  set best_score inf
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_off x y leaf_source sinks kind
    set distance [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($dbu)}]
    if {$kind eq "tap"} {
      set leaf_off [expr {$leaf_off + 0.1 * $distance + ($distance > 60.0 ? 20.0 : 0.0)}]
    }
    if {$leaf_net eq $net || $leaf_source ne $source || $distance > ($kind eq "tap" ? 120.0 : 60.0)
        || abs($leaf_off) > 40.0 || $sinks > 24} {
      continue
    }
    set score [expr {abs($leaf_off - $aim) + 0.5 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $leaf_net $leaf_off $distance $kind $x $y]
    }
  }
  if {$best eq ""} {
    puts "fix: port register $name [format %+.1f $off] ps from the mean: no leaf near it, left to the listed misses"
    continue
  }
  lassign $best leaf_net leaf_off distance kind x y
  $clock_iterm disconnect
  $clock_iterm connect $leaf_net
  set how "moved from [$net getName] to [$leaf_net getName]"
  # Buffers that an earlier pass gave the register alone go with their nets
  set removed_buffers {}
  while {[llength [set left [$net getITerms]]] == 1 && [[lindex $left 0] isOutputSignal]
      && [llength [$net getBTerms]] == 0
      && [string match clkbuf_fix_* [[set old_buffer [[lindex $left 0] getInst]] getName]]} {
    lappend removed_buffers [$old_buffer getName]
    set above [[$old_buffer findITerm A] getNet]
    foreach old_iterm [$old_buffer getITerms] {
      if {[$old_iterm getNet] ne "NULL"} {
        $old_iterm disconnect
      }
    }
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $net
    if {$above eq "NULL"} {
      break
    }
    set net $above
  }
  if {[llength $removed_buffers]} {
    append how " (its own buffers [join $removed_buffers {, }] removed)"
  }
  if {$kind eq "tap"} {
    set register_pin [sta::find_pin [iterm_key $clock_iterm]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins [list $register_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_fix_ -net_name clknet_fix_
    [$clock_iterm getNet] setSigType CLOCK
    append how " through a buffer of its own beside the tap"
    if {$distance > 60.0} {
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins [list $register_pin] \
        -location [list [expr {($x + $reg_x) / 2.0 / $dbu}] [expr {($y + $reg_y) / 2.0 / $dbu}]] \
        -buffer_name clkbuf_fix_ -net_name clknet_fix_
      [$clock_iterm getNet] setSigType CLOCK
      append how " and a second one half way"
    }
    append how ", on [[$clock_iterm getNet] getName]"
  }
  puts "fix: port register $name [format %+.1f $off] ps from the mean, $how\
    ([format %.1f $distance] um away, about [format %+.1f $leaf_off] ps from the mean)"
  incr moved
}
puts "fix: [dict size $port_registers] port registers, $moved moved to another leaf; furthest from the mean:\
  [lindex $furthest 0] [format %+.1f [lindex $furthest 1]] ps"

# 2c. Repeaters in front of partition inputs. The partitions' timing views
# hold each input's setup and hold as a single figure, written with no drive
# at the pin, so the top's timing does not see the slew that it brings to a
# pin, while flat timing does: the top drives some inputs over long wires
# with up to 460 ps of slew at SS, which slows the partitions' own hold
# buffers behind those pins (revision B's route-repair top: 169.5 ps of slew
# at the merge's start_tag input made its hold buffer take 269.6 ps, and
# flat setup read -81.3 ps where the top's own timing met the pin). A BUFx4
# beside each of the 118 pins over 150 ps, tried in the physical-ECO run on
# revision A, took 167.3 ps itself on the long wire in front of it
# (u_merge/fls_tag[6]) and left the top at -117.2 ps of setup at SS. So each
# data input with more than 100 ps of slew at SS, and less setup slack at its
# pin than its slew and 30 ps, gets repeaters along the line from its driver,
# one about every 45 um, each driving the next and the
# last the pin: the wire is cut into short pieces, each with a buffer of its
# own. A repeater takes about 25 to 50 ps at SS, so a pin gets them only
# where its slack (with the margin above), and the part of it that the slew
# at the pin costs in flat timing, hold 25 ps for each. That part is taken
# as 0.35 ps for each ps of slew, fitted to the two misses measured: 36 ps
# at 120 ps (above) and, on the hold-and-reset run's top A, 112 ps at
# 312 ps (the merge's fls_tag[6]: +66.5 ps in the top's own timing, -45.8 ps
# flat, its three repeaters skipped for want of 75 ps of slack). Repeaters
# that do not pay are taken out again: on the input-repeater run's third
# pass, two on bank 3's req_valid (slack +10.8 ps, 102.5 ps of slew on
# revision B) took 95 ps, the top's timing read -48.5 ps at the pin and flat
# timing -67.3 ps against -20.9 ps without them. A pin driven through
# repeaters that misses setup in the top's own timing (slack below -30 ps
# with the margin above) loses them, and keeps its first driver; one that
# misses only the margin keeps them for the repairs below (on B's fourth
# pass the merge's fls_zone[4], at -6.8 ps with the margin, with 219 ps of
# slew before its repeaters). A repeater cuts a wire only where the wire
# is long: a pin less than 45 um from its driver gets none, and loses one
# that an earlier pass gave it (the input-repeater run's A: one on
# cpy_ready, 3.8 um from its driver, took 31 ps, and flat timing read
# -3.6 ps into the merge's cpy_data behind it).
# The repeaters go through the database, as the port registers' buffers in
# step 2b do. On revision A's sixth pass of the input-repeater run, the
# session stopped with signal 11 inside repair_timing's rebuffering after
# this step had removed one chain; revision B's fourth pass removed two and
# ran through. The cause was not traced.
proc remove_repeaters {iterm} {
  set removed 0
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match rptbuf_* [$driver getName]]} {
      return $removed
    }
    set above [[$driver findITerm A] getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        lappend loads $other
      }
    }
    foreach load $loads {
      $load disconnect
    }
    foreach pin [$driver getITerms] {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach load $loads {
      $load connect $above
    }
    incr removed
  }
}
# Distance from a repeated pin to the first driver in front of its repeaters
proc chain_length {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return inf
    }
    if {![string match rptbuf_* [$driver getName]]} {
      lassign [centre [$driver getBBox]] from_x from_y
      lassign [centre [$iterm getBBox]] to_x to_y
      return [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::dbu)}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return inf
}
set repeated 0
set repeaters 0
set unrepeated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [iterm_key $iterm]
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set from ""
    set repeated_before 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set from [centre [[$other getInst] getBBox]]
        set repeated_before [string match rptbuf_* [[$other getInst] getName]]
      }
    }
    # A pin that an earlier pass repeated keeps its repeaters while they pay
    if {$repeated_before} {
      set span [chain_length $iterm]
      if {$slack < -30.0 || $span < 45.0} {
        set count [remove_repeaters $iterm]
        puts "fix: partition input $name, [format %.1f $slack] ps of slack at SS, [format %.1f $span] um from its\
          first driver: its $count repeaters removed"
        incr unrepeated
      }
      continue
    }
    if {$slew <= 100.0 || $slack >= $slew + 30.0} {
      continue
    }
    if {$from eq "" && [llength [$net getBTerms]]} {
      set from [centre [[lindex [$net getBTerms] 0] getBBox]]
    }
    if {$from eq ""} {
      continue
    }
    lassign $from from_x from_y
    lassign [centre [$iterm getBBox]] to_x to_y
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {int(ceil($length / 45.0)) - 1}]
    if {$count < 1 || $slack + 0.35 * $slew < 25.0 * $count} {
      continue
    }
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins [list $pin] \
        -location [list [expr {($from_x + $share * ($to_x - $from_x)) / $dbu}] \
          [expr {($from_y + $share * ($to_y - $from_y)) / $dbu}]] \
        -buffer_name rptbuf_ -net_name rptnet_
    }
    puts "fix: partition input $name, [format %.1f $slew] ps of slew and [format %.1f $slack] ps of slack at SS,\
      [format %.1f $length] um from its driver: $count repeaters"
    incr repeated
    incr repeaters $count
  }
}
puts "fix: $repeated partition inputs given $repeaters repeaters; $unrepeated lost theirs"

# 3. Slew and load on the extracted wires (long partition outputs: the walk
# data from bank 0's pins into the spine's OR, 399.6 ps at SS on revision A),
# the top's scan controls free as in the patch stage (flow/patch.tcl)
if {$is_top} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 10 -cap_margin 10 {*}[wire_length_args]
if {$is_top} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# 4. Setup where a path misses, then hold, as in the patch stage
proc worst_setup_slack {} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
if {[worst_setup_slack] < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
hold_cells
# A net that an edit makes or changes has no extracted parasitics here, and
# the timer takes it as a wire of no length, so setup reads too well on it:
# revision B's second pass read +6.65 ps of setup after its repairs, and
# signoff -13.0 ps on the routed result, through a hold buffer that the pass
# had put on ready_near's path to error_count[17] (124 ps at SS on its
# routed wire). Hold buffers therefore keep 20 ps of setup. (The global
# routes' estimate for the edited nets, with the extraction read over it for
# the rest, was tried instead: insert_buffer then stops with EST-0104 and
# repair_design with RSZ-0074.)
# A partition keeps 10 ps too: the clock-tree run's bank left an SRAM's write
# data at -10.0 ps at FF after its patch stage, with 639 ps of setup
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 2
report_state repaired

# Legal places for new and resized cells alone. A cell that only changed
# flavour keeps its place and its wires, since the kit's LVT, RVT and SLVT
# cells share footprint and pins.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} name
  return $name
}
proc same_footprint {before inst} {
  return [expr {[footprint [lindex $before 0]] eq [footprint [[$inst getMaster] getName]]}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [same_footprint [dict get $before_cells $name] $inst]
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
# changed. Their nets lose their wires and are routed again; every other
# wire stays.
set changed_cells 0
set flavour_swaps 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
    continue
  }
  if {[dict exists $before_cells $name] && [same_footprint [dict get $before_cells $name] $inst]
      && [lrange [dict get $before_cells $name] 1 end] eq [lrange $now 1 end]} {
    incr flavour_swaps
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
  if {![$net isSpecial] && (![dict exists $before_nets [$net getName]]
      || [dict get $before_nets [$net getName]] ne [net_pins $net])} {
    dict set dirty [$net getName] 1
  }
}
set removed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "fix: $changed_cells cells new, resized or moved, $flavour_swaps of another flavour in place;\
  [dict size $dirty] nets changed, $removed of them had wires"
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt

# Wires that the global router took off besides the changed nets' (the
# router's incremental round can take more than it was given)
set lost 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $before_wires $name] && ![dict exists $dirty $name] && [$net getWire] eq "NULL"} {
    incr lost
    dict set dirty $name 1
  }
}
puts "fix: $lost unchanged nets lost their wires in global routing, to be routed with the changed ones"

# The changed nets are routed by flow/fix_route.tcl, with every other routed
# net held (flow/hold_wires.py)
set file [open $::env(OUT)/changed.txt w]
foreach name [lsort [dict keys $dirty]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_db $::env(OUT)/edited.odb
