# Top clock: trunk, partition feeds and register tree balanced at SS
#
# The specification's clock budget sets target arrivals at SS. Every bank's
# clock pin is reached at one time T, set by the farthest bank, the merge's
# pin at T plus the difference of the bank's and the merge's mean internal
# paths, and the top's registers at the banks' mean sink arrival. A
# partition's internal path is the midpoint of the rising min_clock_tree_path
# and max_clock_tree_path values of its timing view.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/clock_tree.tcl

proc um_to_dbu {value} { expr {round($value * $::dbu)} }

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master_name x y input output} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Partition clock pins held off the register tree, with their places
proc hold_partition_clocks {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    set box [$iterm getBBox]
    lappend pins [$inst getName] [[$inst getMaster] getName] $iterm \
      [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
    $iterm disconnect
  }
  return $pins
}

# Midpoint of a timing view's rising clock-tree paths, in ps
proc internal_path {cell} {
  foreach view $::env(BLOCKS) {
    if {[file tail $view] ne $cell} {
      continue
    }
    set text [read [set file [open ${view}_ss.lib]]]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) \[\{\]\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> value]} {
        error "no $type in ${view}_ss.lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "no timing view of $cell"
}

# Late arrival of the rising clock at a pin, in ps
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

# The response register's gated branch, which stands a set offset after the
# register mean (delay_gate_branch below): its clock gate and the offset in
# ps. No mean that sets a target counts the gate's sinks (the response data
# and opcode registers). Counted in their register branch's mean, they made
# that branch the latest feed, and every other feed was delayed to it: on
# revision B, where the gate hangs from a branch of 93 sinks, 89 of them the
# gate's, the global-route balance set its target 40 ps later than its
# first reading and the timing ECO's trim another 55 ps, and the top's
# registers read 586.0 to 622.2 ps at SS in the clean-build run (485.5 ps at
# the earliest on revision A, whose gate hangs from a branch of 423 sinks).
set ::response_branch {u_response.u_data_gate.u_icg 40.0}
# The gate's sinks: a dict of full name to timing pin
proc offset_sinks {} {
  set gate [$::block findInst [lindex $::response_branch 0]]
  if {$gate eq "NULL"} {
    error "no clock gate [lindex $::response_branch 0]"
  }
  set sinks [dict create]
  foreach name [tree_sink_pins [[$gate findITerm GCLK] getNet]] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "no timing pin $name"
    }
    dict set sinks [get_full_name $pin] $pin
  }
  if {![dict size $sinks]} {
    error "no flip-flop under [lindex $::response_branch 0]"
  }
  return $sinks
}

# Mean late arrival over the top's own flip-flops of one clock, the
# response register's left out
proc register_mean {{clock core_clk}} {
  set total 0.0
  set count 0
  set offset [offset_sinks]
  # The cell's master from the timing graph: a name read back into the
  # database misses wherever it holds an escaped bracket, which left 22 of
  # 4,224 flip-flops in this mean up to the closure run
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[dict exists $offset [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no top flip-flop on $clock"
  }
  puts "clock top: mean of $count flip-flops on $clock"
  return [expr {$total / $count}]
}

# Trunk along the spine from the east clock pin, one stage about every
# 80 um and one at each bank pin west of the blocked stretch. Each
# partition's feed and each register branch hang from the nearest stage
# through a chain of delay cells that the balancing grows.
proc build_trunk {partitions branches} {
  set port_net [$::block findNet core_clk]
  set port [lindex [$port_net getBTerms] 0]
  set box [$port getBBox]
  set spine_y [expr {[$box yCenter] / double($::dbu) + 4.0}]
  set die_width [expr {[[$::block getDieArea] xMax] / double($::dbu)}]

  # Stage places, east to west: one in the east rows, one west of the
  # blocked stretch, then about every 80 um to the farthest bank's pin (at
  # 110 um a stage's net read up to 90.5 ps at TT on the global routes; at
  # 60 um the trunk reached the farthest bank at 299.2 ps at SS, at 80 um
  # at 269.4 ps with stage slews of 25 to 37 ps, trials of this stage, and
  # larger stage cells were slower)
  set blocked_west [expr {$die_width}]
  foreach blockage [$::block getBlockages] {
    set blocked_west [expr {min($blocked_west, [[$blockage getBBox] xMin] / double($::dbu))}]
  }
  set places [list [expr {$die_width - 8.0}] [expr {$blocked_west - 4.0}]]
  set farthest [tcl::mathfunc::min {*}[lmap {name cell iterm x y} $partitions {set x}]]
  set last [lindex $places end]
  set segments [expr {int(ceil(($last - $farthest) / 80.0))}]
  for {set index 1} {$index <= $segments} {incr index} {
    lappend places [expr {$last - ($last - $farthest) * $index / $segments}]
  }

  # Stages
  set stages {}
  set input $port_net
  set index 0
  foreach x $places {
    set output [new_clock_net clknet_trunk_$index]
    new_buffer clkbuf_trunk_$index BUFx16f_ASAP7_75t_SL $x $spine_y $input $output
    lappend stages $x $output
    set input $output
    incr index
  }

  # Feeds: one buffer beside each partition pin, in the spine under a bank
  # or west of the merge, or in the east rows where the spine is blocked
  set feeds {}
  foreach {name cell iterm x y} $partitions {
    set feed_x $x
    set feed_y [expr {$cell eq "zrwa_bank" ? $y - 2.0 : $y}]
    if {$cell eq "zrwa_merge"} {
      set feed_x [expr {$x - 4.0}]
    } elseif {$x >= $blocked_west} {
      set feed_x [lindex $places 0]
    }
    set nearest [lindex [lsort -real -index 0 [lmap {stage_x net} $stages {list [expr {abs($stage_x - $feed_x)}] $net}]] 0 1]
    set output [new_clock_net clknet_feed_$name]
    new_buffer clkbuf_feed_$name BUFx8_ASAP7_75t_SL $feed_x $feed_y $nearest $output
    $iterm connect $output
    lappend feeds $name [$iterm getNet] [list $feed_x $feed_y] $nearest
  }

  # Each register branch (flow/clock_tree.tcl) is a feed of its own, driven
  # by a rib buffer beside the stage nearest it, so that the stage's own net
  # stays short and the rib's delay chain grows there. Hung on the stages
  # directly, 42 branches put the trunk's end at 325.3 ps at SS against
  # 269.4 ps without them (trials of this stage).
  if {![llength $branches]} {
    error "no register branch on core_clk"
  }
  foreach branch $branches {
    lassign [$branch getLocation] x y
    set x [expr {$x / double($::dbu)}]
    set nearest [lindex [lsort -real -index 0 [lmap {stage_x net} $stages {list [expr {abs($stage_x - $x)}] [list $stage_x $net]}]] 0 1]
    lassign $nearest stage_x stage_net
    if {![regexp {^clkbuf_branch_([0-9]+)$} [$branch getName] -> number]} {
      error "unexpected register branch [$branch getName]"
    }
    set rib [new_clock_net clknet_rib_$number]
    set rib_y [expr {$spine_y - 2.0}]
    new_buffer clkbuf_rib_$number BUFx16f_ASAP7_75t_SL $stage_x $rib_y $stage_net $rib
    [$branch findITerm A] connect $rib
    lappend feeds registers_$number $rib [list $stage_x $rib_y] $stage_net
  }
  puts "clock top: [llength $branches] register branches on the trunk"
  puts "clock top: trunk of [llength $places] stages at x [lmap x $places {format %.1f $x}]"
  return $feeds
}

# axi_clk's tree hangs from one root buffer at the centre of the tree
# builder's roots, so that it can be delayed like a feed. The two clocks come
# from one source with their rising edges aligned at the pins, and the paths
# between the command side and the AXI4-Lite slave count on the two trees
# arriving together: with axi_clk's own tree about 100 ps deep against the
# core registers' 525 ps, the dispatch's bank-ready flags missed setup into
# the read data register by 93 ps on the global routes (floorplan revision).
proc build_axi_root {} {
  set port_net [$::block findNet axi_clk]
  if {$port_net eq "NULL"} {
    error "no axi_clk net"
  }
  set roots [$port_net getITerms]
  if {![llength $roots]} {
    error "no tree on axi_clk"
  }
  set tree [new_clock_net clknet_axi_root]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $roots {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($::dbu)}]
    set sum_y [expr {$sum_y + $y / double($::dbu)}]
    $iterm disconnect
    $iterm connect $tree
  }
  set root_x [expr {$sum_x / [llength $roots]}]
  set root_y [expr {$sum_y / [llength $roots]}]
  # A buffer at the pin drives the wire down the channel to the root, so that
  # the pin's own net stays short: undriven, that net (about 150 um) read
  # 26 fF and 85 ps on the global routes against next to nothing on the
  # placed wires, and the balancing of every other feed to the late axi_clk
  # tree then put the banks' pins about 70 ps later (revision B, this run)
  set bterms [$port_net getBTerms]
  if {[llength $bterms] != 1} {
    error "axi_clk: expected one pin, found [llength $bterms]"
  }
  set box [[lindex $bterms 0] getBBox]
  set pin_x [expr {[$box xCenter] / double($::dbu)}]
  set pin_y [expr {[$box yCenter] / double($::dbu)}]
  set die [$::block getDieArea]
  set pin_y [expr {min(max($pin_y, [$die yMin] / double($::dbu) + 1.0), [$die yMax] / double($::dbu) - 1.0)}]
  set pin_x [expr {min(max($pin_x, [$die xMin] / double($::dbu) + 1.0), [$die xMax] / double($::dbu) - 1.0)}]
  set pin_net [new_clock_net clknet_axi_pin]
  new_buffer clkbuf_axi_pin BUFx12_ASAP7_75t_L $pin_x $pin_y $port_net $pin_net
  new_buffer clkbuf_axi_root BUFx12_ASAP7_75t_L $root_x $root_y $pin_net $tree
  puts "clock top: [llength $roots] axi_clk tree roots at [format {%.1f %.1f} $root_x $root_y]"
  return [list axi $tree [list $root_x $root_y] $port_net]
}

# Delay cells between a feed's stage and its buffer, placed beside it
proc add_delay {name feed_net place delay_cell} {
  set driver ""
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [[$driver findITerm A] getNet]
  set index 0
  while {[$::block findInst clkdly_${name}_$index] ne "NULL"} {
    incr index
  }
  set output [new_clock_net clknet_dly_${name}_$index]
  [$driver findITerm A] disconnect
  lassign $place x y
  new_buffer clkdly_${name}_$index $delay_cell $x $y $input $output
  [$driver findITerm A] connect $output
}

# Flip-flop clock pins under a clock net (flow/clock_tree.tcl)
proc tree_sink_pins {net} {
  return [lmap iterm [tree_walk $net tree_is_flop] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# Mean late arrival over the flip-flops of one register branch, the
# response register's left out; a branch of none but those counts them less
# their offset
proc branch_mean {net} {
  set total 0.0
  set count 0
  set offset_total 0.0
  set offset_count 0
  set offset [offset_sinks]
  foreach name [tree_sink_pins $net] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "no timing pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {[dict exists $offset [get_full_name $pin]]} {
      set offset_total [expr {$offset_total + $value - [lindex $::response_branch 1]}]
      incr offset_count
    } else {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count > 0} {
    return [expr {$total / $count}]
  }
  if {$offset_count == 0} {
    error "no flip-flop under [$net getName]"
  }
  return [expr {$offset_total / $offset_count}]
}

# Each feed's arrival and its target: T is set by the feed that comes latest
# against its offset. Returns a dict of name to {arrival target}.
proc feed_targets {feeds} {
  set bank_path [internal_path zrwa_bank]
  set merge_path [internal_path zrwa_merge]
  set arrivals {}
  foreach {name net place stage} $feeds {
    if {$name eq "registers"} {
      dict set arrivals $name [register_mean]
    } elseif {[string match registers_* $name]} {
      dict set arrivals $name [branch_mean $net]
    } elseif {$name eq "axi"} {
      dict set arrivals $name [register_mean axi_clk]
    } else {
      dict set arrivals $name [arrival $name/core_clk]
    }
  }
  # Target of each feed, as an offset from T
  set offsets [dict create registers $bank_path axi $bank_path]
  set common 0.0
  dict for {name value} $arrivals {
    if {[string match registers_* $name]} {
      dict set offsets $name $bank_path
    } elseif {![dict exists $offsets $name]} {
      dict set offsets $name [expr {[string match u_merge* $name] ? $bank_path - $merge_path : 0.0}]
    }
    set common [expr {max($common, $value - [dict get $offsets $name])}]
  }
  set result {}
  dict for {name value} $arrivals {
    dict set result $name [list $value [expr {$common + [dict get $offsets $name]}]]
  }
  return $result
}

proc report_feeds {targets} {
  dict for {name pair} $targets {
    lassign $pair value target
    puts [format "clock top: %-10s %7.1f ps, target %7.1f ps" $name $value $target]
  }
}

# Feeds grown by delay cells until every one is within the tolerance of its
# target, one cell a feed in each round. The targets stay those of the first
# round: recomputed each round, a cell longer than its feed's deficit made
# that feed the latest, and on the patch stage's extracted top (tolerance
# 8 ps) T rose from 337.5 ps to 539.2 ps in 40 rounds.
proc balance_feeds {feeds tolerance parasitics} {
  set fixed {}
  for {set round 0} {$round < 40} {incr round} {
    # No estimate where the wires are extracted (flow/patch.tcl)
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set targets [feed_targets $feeds]
    if {$round == 0} {
      set fixed $targets
    }
    set short {}
    foreach {name net place stage} $feeds {
      set value [lindex [dict get $targets $name] 0]
      set target [lindex [dict get $fixed $name] 1]
      dict set targets $name [list $value $target]
      set deficit [expr {$target - $value}]
      if {$deficit > $tolerance} {
        set cell [expr {$deficit > 150.0 ? "HB4xp67_ASAP7_75t_L" : $deficit > 40.0 ? "BUFx4_ASAP7_75t_L" :
          "BUFx2_ASAP7_75t_SL"}]
        add_delay $name $net $place $cell
        lappend short $name [format %.1f $deficit]
      }
    }
    puts "clock top: round $round, short: $short"
    if {![llength $short]} {
      break
    }
  }
  report_feeds $targets
}

# The cells of a feed's chain, from its buffer back to its trunk stage
proc feed_chain {net} {
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf_feed_|clkbuf_register_root$|clkbuf_rib_[0-9]+$|clkbuf_axi_root$|clkdly_)} [$driver getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# Feeds trimmed on the routed wires by flavour swaps of their chains' cells,
# which keep every wire (flow/eco.tcl): a feed early on its target takes one
# slower cell (SLVT to LVT to RVT) a round, one late on it one faster cell,
# until each is within the tolerance or has no cell left to swap. The
# targets are those of the first reading, at the median feed (below), and
# stay: read again each round, the latest feed set them, a swap that
# overshot its target raised every
# target, and the clock-tree run's top A chased them from 347.4 to 490.5 ps
# at the banks' pins in 30 rounds (207 swaps; its banks then stood at 354.5
# to 450.4 ps at SS, where they had read 327.3 to 341.4 ps before the
# trim). A swap that leaves its feed further from the target than before
# is taken back, and that feed is left as it stands.
proc trim_feeds {feeds tolerance} {
  set order {SL L R}
  set swaps 0
  set fixed [feed_targets $feeds]
  # The targets go down to the median feed's: set by the latest feed, they
  # made every other feed slower where the latest alone could be made
  # faster. On revision B's patch-stage database (the response-branch run's
  # first build) the latest feed stood 14.7 ps after the median; with the
  # targets at the latest, 40 swaps took every feed to it, and with them at
  # the median, 10 swaps took every feed within 4 ps of theirs.
  set lags [lsort -real [lmap {name pair} $fixed {expr {[lindex $pair 0] - [lindex $pair 1]}}]]
  set median [lindex $lags [expr {[llength $lags] / 2}]]
  dict for {name pair} $fixed {
    dict set fixed $name [list [lindex $pair 0] [expr {[lindex $pair 1] + $median}]]
  }
  puts [format "clock top: targets %.1f ps below the latest feed's" [expr {-$median}]]
  set settled [dict create]
  for {set round 0} {$round < 30} {incr round} {
    set now [feed_targets $feeds]
    set moved {}
    foreach {name net place stage} $feeds {
      if {[dict exists $settled $name]} {
        continue
      }
      set target [lindex [dict get $fixed $name] 1]
      set deficit [expr {$target - [lindex [dict get $now $name] 0]}]
      if {abs($deficit) <= $tolerance} {
        continue
      }
      set step [expr {$deficit > 0 ? 1 : -1}]
      foreach inst [feed_chain $net] {
        if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
          continue
        }
        set index [expr {[lsearch $order $flavour] + $step}]
        if {$index < 0 || $index >= [llength $order]} {
          continue
        }
        set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $order $index]] 0]
        if {$cell ne ""} {
          set old [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
          replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $cell
          lappend moved [list $name $inst $old $deficit]
          break
        }
      }
    }
    if {[llength $moved] == 0} {
      break
    }
    set after [feed_targets $feeds]
    foreach move $moved {
      lassign $move name inst old deficit
      set left [expr {[lindex [dict get $fixed $name] 1] - [lindex [dict get $after $name] 0]}]
      if {abs($left) >= abs($deficit)} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $old
        dict set settled $name 1
      } else {
        incr swaps
      }
    }
  }
  puts "clock top: $swaps flavour swaps in the feeds"
  dict for {name pair} [feed_targets $feeds] {
    lassign $pair value
    puts [format "clock top: %-10s %7.1f ps, target %7.1f ps" $name $value [lindex [dict get $fixed $name] 1]]
  }
}

# Feeds of a database from an earlier stage, by their buffers' names
proc recover_feeds {} {
  set feeds {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_(feed_(.*)|register_root|rib_([0-9]+)|axi_root)$} $name -> whole partition branch]} {
      continue
    }
    lassign [$inst getLocation] x y
    set net [[$inst findITerm Y] getNet]
    set feed [expr {$partition ne "" ? $partition : $branch ne "" ? "registers_$branch" :
      $whole eq "axi_root" ? "axi" : "registers"}]
    lappend feeds $feed $net [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] [[$inst findITerm A] getNet]
  }
  # Five partition feeds, axi_clk's root and at least one register feed
  set names [lmap {name net place stage} $feeds {set name}]
  foreach name {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_merge axi} {
    if {[lsearch -exact $names $name] < 0} {
      error "no clock feed $name"
    }
  }
  if {[llength $feeds] < 28} {
    error "expected at least 7 clock feeds, found [expr {[llength $feeds] / 4}]"
  }
  return $feeds
}

# The response register's gated branch clocked a set offset after the
# register mean, by delay cells at its clock gate's clock pin. The stock
# tree gives a gated branch fewer levels than the free registers' tree: on
# the patch run's routed top A the response register's sinks read 573.4 to
# 597.4 ps at SS against a mean of 602.3 ps, and its worst path (from the
# return queues' release, clocked at 616.9 ps) lost about 66 ps to that
# skew after the derates. The response register is a port register, which
# signoff holds within 53.3 ps of the port registers' mean, so the offset
# stays well inside that.
proc delay_gate_branch {gate offset tolerance} {
  set sinks [dict values [offset_sinks]]
  set inst [$::block findInst $gate]
  set target [expr {[register_mean] + $offset}]
  lassign [$inst getLocation] x y
  set place [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  for {set round 0} {$round < 12} {incr round} {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set deficit [expr {$target - $mean}]
    puts [format "clock top: %s, %d sinks at %.1f ps, target %.1f ps" $gate [llength $sinks] $mean $target]
    if {$deficit <= $tolerance} {
      return
    }
    set cell [expr {$deficit > 150.0 ? "HB4xp67_ASAP7_75t_L" : $deficit > 40.0 ? "BUFx4_ASAP7_75t_L" :
      "BUFx2_ASAP7_75t_SL"}]
    # The resizer appends a number to the names it is given
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [sta::find_pin $gate/CLK] \
      -location $place -buffer_name clkdly_gate_ -net_name clknet_dly_gate_
    [[$inst findITerm CLK] getNet] setSigType CLOCK
  }
  error "clock top: $gate not within $tolerance ps of its target after 12 delay cells"
}
