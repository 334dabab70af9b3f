# Clock leaf repair on the global routes. Neither repair_design nor
# repair_clock_nets takes a clock net to a transition limit: the bank's third
# build left 6 clock pins at 83.9 ps at TT (signoff's limit is 60 ps) behind
# one of the in-flight table's entry clock gates. Every clock net with a
# sink over the limit gets the next larger driver of its kind (buffer or
# clock gate). Leaves are not split: copies of a leaf buffer load the net
# above it, and on the bank each round of splits pushed the slew one level
# up the tree (a trial of this build: 159.1 ps at TT at the walk data
# registers' leaf, then 271.4 ps on the net above after one round).

proc leaf_clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Returns the number of drivers upsized, for the caller to legalize, route
# and measure again. limit is in ps, at the corner loaded (the
# slowest, where there are several).
proc repair_clock_leaves {limit prefix} {
  set db [ord::get_db]
  set over {}
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # A net driven by a port has the slew of the SDC's driving cell, which
    # the layout does not change
    if {[leaf_driver $net] eq ""} {
      continue
    }
    set net_worst 0.0
    foreach iterm [leaf_loads $net] {
      set pin [leaf_clock_pin $iterm]
      if {$pin ne ""} {
        set net_worst [expr {max($net_worst, [get_property $pin slew_max])}]
      }
    }
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst > $limit} {
      lappend over $net $net_worst
    }
  }
  set buffers {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set gates {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set sized 0
  set left 0
  foreach {net net_worst} $over {
    set driver [leaf_driver $net]
    set inst [$driver getInst]
    set own [get_property [leaf_clock_pin $driver] slew_max]
    puts "clock leaves: [$net getName] from [$inst getName] ([[$inst getMaster] getName]),\
      [llength [leaf_loads $net]] loads, [format %.1f $net_worst] ps at the sinks, [format %.1f $own] ps at the driver"
    if {![regexp {^((?:BUF|ICG)[^_]*)_(.*)$} [[$inst getMaster] getName] -> size suffix]} {
      incr left
      continue
    }
    set sizes [expr {[string match ICG* $size] ? $gates : $buffers}]
    set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
    if {[lsearch $sizes $size] >= 0 && $next ne ""} {
      set master [$db findMaster ${next}_$suffix]
      if {$master eq "NULL" && [string match ICG* $next]} {
        set master [$db findMaster ${next}_ASAP7_75t_R]
      }
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr sized
        continue
      }
    }
    incr left
  }
  puts "clock leaves: worst clock sink slew [format %.1f $worst] ps, [expr {[llength $over] / 2}] nets over $limit ps,\
    $sized drivers upsized, $left left as they are"
  return $sized
}

# Rounds of repair, each legalized and routed again in full before the next
# measures; the edits are made by the database, outside the incremental
# router.
proc clock_leaf_rounds {name limit} {
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set sized [repair_clock_leaves $limit ${name}$round]
    if {$sized == 0} {
      break
    }
    detailed_placement
    global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion_${name}_$round.rpt
  }
}

# A split buffer hung on the leaf net itself clocks its sinks one buffer
# later than the leaf's others: on the route-repair run's revision B the
# first pass so split leaf 57 (u_spine.granted[0] and [1], last_grant[0],
# u_dispatch.bank_ready_seen[2]) and leaf 46 (left_opcode[0] and [1]), and
# flat timing read them at 704.8 to 721.0 ps at SS against a mean of
# 604.6 ps; they set the flat skew (138.2 ps), and granted[1] launches the
# worst flat path (-81.3 ps). A split buffer therefore hangs from the net
# into the leaf buffer, as the leaf buffer's sibling, where that buffer is a
# plain buffer (never across a clock gate). Returns 1 if it moved. The
# physical ECO (flow/fix.tcl) and the patch stage (flow/patch.tcl) split
# leaves so.
proc hang_beside_leaf {buffer} {
  set input [$buffer findITerm A]
  set leaf [$input getNet]
  # Only a leaf of the tree builder: a buffer that already hangs beside one
  # stays where it is
  if {$leaf eq "NULL" || ![string match *leaf* [$leaf getName]]} {
    return 0
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || [regexp {^clkbuf_(fix|patch)_} [$driver getName]]} {
    return 0
  }
  set flops 0
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  set above [[$driver findITerm A] getNet]
  if {$flops == 0 || $above eq "NULL"} {
    return 0
  }
  $input disconnect
  $input connect $above
  return 1
}
