# Clock trees built level by level (flow/cts.tcl): a partition's whole
# tree, and the top's register branches under its trunk (flow/clock_top.tcl)
#
# The specification's clock budget gives a partition's tree at most 50 ps of
# spread over all its sinks and the bank's latest sink at most 260 ps behind
# its pin. The tree builder's tree for the bank met neither: it gives the
# clock gates a tree of their own and the free flip-flops another, and then
# delays the free one to match the gated branches, so that a flip-flop sat
# seven or eight cells behind the pin; with its clock gates sized for their
# load, a trial of the clock tree stage read the bank's sinks at 258.8 to
# 322.9 ps at SS (mean 273.0 ps) on wires estimated at M5's figures, the
# table SRAMs latest. Here every sink is four cells from the pin, less any
# delay cells that balance it:
#
#   free flip-flop          root - branch - twig - leaf - CLK
#   SRAM clock pin          root - branch - twig - SRAM buffer - clk
#   flip-flop behind a      root - branch - gate - leaf - CLK, or
#   clock gate              root - gate - twig - leaf - CLK
#
# A clock gate with one or two leaves takes a twig's place; one with more
# drives twigs of its own and takes a branch's place. Each level groups the
# level below by halving the set along its longer side until a group is
# small and close enough, and puts its buffer at the group's centre;
# detailed placement then makes the places legal. The leaves are then
# balanced by delay cells (balance_partition_leaves). The same trial read
# this tree at 225.0 to 253.4 ps (mean 238.6 ps), with 129 delay cells.

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Groups of items {object x y} (database units), each at most max_count
# items and max_span wide and high. A set is split in proportion to the
# number of groups that it needs, so that groups come out nearly full.
proc tree_groups {items max_count max_span} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set needed [expr {($count + $max_count - 1) / $max_count}]
  if {$needed <= 1} {
    if {max($dx, $dy) <= $max_span || $count == 1} {
      return [list $items]
    }
    set needed 2
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set left [expr {max(1, round(double($count) * ($needed / 2) / $needed))}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$left - 1}]] $max_count $max_span] \
    [tree_groups [lrange $sorted $left end] $max_count $max_span]]
}

proc tree_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc tree_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer of master_name at the centre of items, each an input terminal,
# which it then drives. Returns the item for the level above: {input x y}.
proc tree_buffer {name master_name items} {
  set block [ord::get_db_block]
  lassign [tree_centre $items] x y
  set inst [odb::dbInst_create $block [tree_master $master_name] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  tree_place $inst $x $y
  return [list [$inst findITerm A] $x $y]
}

# The buffer beside an SRAM clock pin: a BUFx8, at least 8 um inside the
# die's edge. The table SRAMs' clock pins sit on the bank's north edge, and
# a BUFx12 there read the bank's worst static drop, 1.008% of VDD against
# the 1% limit (the clock-tree run's second bank build). Returns its place.
set ::sram_clock_cell BUFx8_ASAP7_75t_L
proc inset_sram_buffer {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set inset [expr {8 * $dbu}]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
  tree_place $inst $x $y
  return [list $x $y]
}

# One buffer a group, named prefix_0, prefix_1 and so on
proc tree_level {prefix master groups} {
  set items {}
  set index 0
  foreach group $groups {
    lappend items [tree_buffer ${prefix}_$index $master $group]
    incr index
  }
  return $items
}

proc tree_item {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [$box xCenter] [$box yCenter]]
}

proc tree_is_flop {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# sram_clocks: {iterm net ...} of SRAM clock pins already held off the clock
# net (flow/cts.tcl). Every sink of clock_net must be a flip-flop or a clock
# gate whose output drives flip-flops only. With a root, the tree hangs from
# clock_net and the result is empty; without one (the top, whose branches
# hang from its trunk, flow/clock_top.tcl), a clock gate that takes a
# branch's place gets a branch buffer of its own, the branches' inputs stay
# unconnected and the result is a list of the branch buffers.
proc build_level_tree {clock_net sram_clocks {with_root 1}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf_count 24
  set leaf_span [expr {30 * $dbu}]
  set twig_count 8
  set twig_span [expr {40 * $dbu}]
  set branch_count 8
  # The bank's branches may be wider. At 80 um, the bank whose in-flight
  # table reuses slots took 11 branches over the whole die, the tree's
  # wire-length repair put a buffer on the root net, and its SRAMs were
  # reached at 290.8 ps against 258.5 ps before; at 120 um it took 6
  # branches and 265.8 ps (trials of the clock tree stage)
  set branch_span [expr {($::env(LEVEL) eq "zrwa_bank" ? 120 : 80) * $dbu}]
  # At the top every branch is a feed of the trunk with a delay chain of its
  # own, and with this at 2 the return queues' 32 entry gates (three leaves
  # each) took 32 branches of their own, 42 in all (a trial of the top's
  # clock tree stage)
  set gate_leaves [expr {$with_root ? 2 : 4}]
  set gated_twig_span [expr {60 * $dbu}]
  # Behind a clock gate the leaves may be wider: the in-flight table's entry
  # gates have flip-flops spread over 35 by 35 um, and at 30 um they took
  # twice the leaves, most gates took a branch's place, and the bank's latest
  # sink came at 300.3 ps against 253.4 ps (trials of the clock tree stage).
  # The patch stage splits the leaves whose wires then make the slew.
  set gated_leaf_span [expr {50 * $dbu}]

  set free {}
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[tree_is_flop $iterm]} {
      lappend free [tree_item $iterm]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$iterm getInst]
    } else {
      error "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName]) on [$clock_net getName] is neither a flip-flop nor a clock gate"
    }
  }

  # Leaves behind each clock gate; the gate moves to its leaves' centre and
  # takes a drive for their number
  set twig_items {}
  set branch_items {}
  set gated_twigs 0
  set index 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![tree_is_flop $iterm]} {
        error "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind [$gate getName] is not a flip-flop"
      }
      lappend sinks [tree_item $iterm]
    }
    $gated setSigType CLOCK
    set leaves {}
    foreach group [tree_groups $sinks $leaf_count $gated_leaf_span] {
      lappend leaves [tree_buffer leaf_g$index BUFx12_ASAP7_75t_L $group]
      incr index
    }
    # A gate with more leaves than a twig holds drives twigs of its own and
    # takes a branch's place
    set loads $leaves
    set level twig
    if {[llength $leaves] > $gate_leaves} {
      set loads {}
      foreach group [tree_groups $leaves $twig_count $gated_twig_span] {
        lappend loads [tree_buffer twig_g$gated_twigs BUFx16f_ASAP7_75t_L $group]
        incr gated_twigs
      }
      set level branch
    }
    foreach item $loads {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $gated
    }
    # A gate that drives twigs drives their long wires too: the walk's gate
    # as ICGx2 gave its two twigs 132.9 ps of slew (a trial at SS)
    set size [expr {$level eq "branch" || [llength $loads] > 2 ? "x5" : [llength $loads] == 2 ? "x3" : "x2"}]
    $gate swapMaster [tree_master ICG${size}_ASAP7_75t_L]
    lassign [tree_centre $loads] x y
    tree_place $gate $x $y
    lappend ${level}_items [tree_item [$gate findITerm CLK]]
  }
  set gated_leaves $index

  # Leaves of the free flip-flops and one buffer beside each SRAM clock pin
  set leaf_items [tree_level leaf BUFx12_ASAP7_75t_L [tree_groups $free $leaf_count $leaf_span]]
  set free_leaves [llength $leaf_items]
  set index 0
  foreach {iterm old_net} $sram_clocks {
    set box [$iterm getBBox]
    set item [tree_buffer sram_$index $::sram_clock_cell [list [list $iterm [$box xCenter] [$box yCenter]]]]
    lappend leaf_items [list [lindex $item 0] {*}[inset_sram_buffer [[lindex $item 0] getInst]]]
    incr index
  }
  set sram_buffers $index

  # Twigs over the leaves, branches over the twigs and the clock gates, and
  # one root on the clock net
  set twig_level [tree_level twig BUFx16f_ASAP7_75t_L [tree_groups $leaf_items $twig_count $twig_span]]
  set twigs [llength $twig_level]
  lappend twig_items {*}$twig_level
  set branch_level [tree_level branch BUFx16f_ASAP7_75t_L [tree_groups $twig_items $branch_count $branch_span]]
  set branches [llength $branch_level]
  set index $branches
  lappend branch_items {*}$branch_level
  set block [ord::get_db_block]
  if {!$with_root} {
    set result {}
    foreach item $branch_items {
      set iterm [lindex $item 0]
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend result $inst
        continue
      }
      lappend result [[lindex [tree_buffer branch_$index BUFx16f_ASAP7_75t_L [list $item]] 0] getInst]
      incr index
    }
    puts "clock tree: [llength $gates] clock gates with $gated_leaves leaves, $free_leaves leaves of free flip-flops,\
      $sram_buffers SRAM buffers, $twigs twigs and $gated_twigs behind clock gates, [llength $result] branches"
    return $result
  }
  lassign [tree_buffer root BUFx24_ASAP7_75t_L $branch_items] input x y
  $input connect $clock_net
  puts "clock tree: [llength $gates] clock gates with $gated_leaves leaves, $free_leaves leaves of free flip-flops,\
    $sram_buffers SRAM buffers, $twigs twigs and $gated_twigs behind clock gates, $branches branches, one root at\
    [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um"
  return {}
}

# Late arrival of the rising clock at SS at every sink, by kind
proc report_partition_tree {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set kind free
    if {[string match *leaf_g* [get_full_name $net]]} {
      set kind gated
    } elseif {[string match *sram* [get_full_name $net]]} {
      set kind sram
    }
    lappend rows $kind [get_property $pin arrival_max_rise]
  }
  foreach kind {free gated sram all} {
    set values {}
    foreach {k value} $rows {
      if {$kind eq "all" || $k eq $kind} {
        lappend values $value
      }
    }
    if {[llength $values]} {
      puts [format "clock tree: %-5s %5d sinks, %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}

# Leaves balanced by delay: every leaf buffer (and SRAM buffer) whose sinks
# are reached more than the tolerance before the latest leaf's gets one
# buffer more in front of it, a round at a time, on the estimated wires.
# Without this the tree spread 90 ps over the bank's sinks (a trial of the
# clock tree stage): the leaves near the root were reached 50 to 90 ps
# before those behind the largest clock gates and the SRAMs far from it.
proc partition_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_(leaf|sram)_} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc leaf_arrival {inst} {
  set latest 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Input terminals below a clock net, through buffers and clock gates, that
# satisfy test (a command given the terminal); the walk stops at them
proc tree_walk {net test} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[{*}$test $iterm]} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[tree_walk [$output getNet] $test]
      }
    }
  }
  return $found
}

proc tree_is_leaf_input {iterm} {
  return [regexp {^clkbuf_(leaf|sram)_} [[$iterm getInst] getName]]
}

# Leaf buffers below a clock net
proc leaves_below {net} {
  return [lmap iterm [tree_walk $net tree_is_leaf_input] {$iterm getInst}]
}

set ::leaf_delays 0
proc balance_partition_leaves {tolerance {groups {}}} {
  if {![llength $groups]} {
    set groups [list [partition_leaves]]
  }
  set added 0
  set index 0
  foreach leaves $groups {
    incr added [balance_leaf_group $tolerance $leaves $index]
    incr index
  }
  puts "clock tree: $added delay cells in front of leaves"
}

proc balance_leaf_group {tolerance leaves group} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach inst $leaves {
      lappend arrivals $inst [leaf_arrival $inst]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    # The target stays the first round's: a delay cell loads the net above
    # its leaf, which makes that leaf's siblings later, and a target taken
    # again each round crept up by 3 to 4 ps a round (trials at 15 ps)
    if {$round == 0} {
      set target $latest
    }
    set short 0
    foreach {inst value} $arrivals {
      set deficit [expr {$target - $value}]
      if {$deficit <= $tolerance} {
        continue
      }
      set cell [expr {$deficit > 60.0 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_L"}]
      set input [$inst findITerm A]
      set above [$input getNet]
      set name leaf_$::leaf_delays
      incr ::leaf_delays
      set delay [odb::dbInst_create $block [tree_master $cell] clkdly_$name]
      set net [odb::dbNet_create $block clknet_dly_$name]
      $net setSigType CLOCK
      [$delay findITerm A] connect $above
      [$delay findITerm Y] connect $net
      $input disconnect
      $input connect $net
      lassign [$inst getLocation] x y
      tree_place $delay $x $y
      incr added
      incr short
    }
    puts "clock tree: group $group, balance round $round, latest leaf [format %.1f $latest] ps against\
      [format %.1f $target] ps, $short of [llength $leaves] leaves delayed"
    if {$short == 0} {
      break
    }
  }
  return $added
}
