# Scan chains by placement, after global placement. Each chain stays in one
# clock domain and runs through its flip-flops in columns, up one column and
# down the next, so that it starts and ends near the south edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
  }
}

# A net on a pin, made if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing any more, with the buffer or tie cell that
# drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    odb::dbInst_destroy $driver
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      remove_dangling [$input getNet]
    }
  }
  odb::dbNet_destroy $net
}

# Scan flip-flops of each clock domain
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend domain([clock_port [$inst findITerm CLK]]) $inst
}

# Order flip-flops in columns over their bounding box, an even number of
# columns of at most 20 um
proc column_order {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
  set columns [expr {2 * max(1, int(ceil($span / (40.0 * $::dbu))))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $west) * $columns / $span)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# One chain from a scan input net through the flip-flops to a scan output port
proc stitch {name input_net insts output_port} {
  set previous $input_net
  set index 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] ${name}_$index]
    incr index
  }
  set bterm [$::block findBTerm $output_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  puts "scan chain $name: $output_port, [llength $insts] flip-flops"
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

if {$::env(LEVEL) ne "zrwa_top"} {

  # Two chains in core_clk, split into the west and east halves
  set xs {}
  foreach inst $domain(core_clk) {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set halves {{} {}}
  foreach inst $domain(core_clk) {
    set half [expr {[lindex [$inst getLocation] 0] < $middle ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
  }
  foreach chain {0 1} {
    stitch scan_chain_$chain [port_net scan_in\[$chain\]] [column_order [lindex $halves $chain]] scan_out\[$chain\]
  }
  if {[array size domain] != 1} {
    error "a partition has scan flip-flops outside core_clk: [array names domain]"
  }

} else {

  # The top's own chains, one for each clock
  stitch scan_chain_0 [port_net scan_in\[0\]] [column_order $domain(core_clk)] scan_out\[0\]
  stitch scan_chain_1 [port_net scan_in\[1\]] [column_order $domain(axi_clk)] scan_out\[1\]

  # The partitions' chains come from the netlist, through the scan_en gates
  # between the chip's scan ports and the partitions
  set first 2
  foreach partition {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_merge} {
    set inst [$block findInst $partition]
    foreach chain {0 1} {
      set port [expr {$first + $chain}]
      if {[[$inst findITerm scan_in\[$chain\]] getNet] eq "NULL" || [[$inst findITerm scan_out\[$chain\]] getNet] eq "NULL"} {
        error "$partition chain $chain is not connected"
      }
      puts "scan chain $port: $partition chain $chain"
    }
    incr first 2
  }
}
