# West port registers beside their pins
#
# Global placement pulls the command input registers towards the banks that
# they feed, and in the second pass it put 122 of them east of the merge, so
# that their 128 input nets and most of the decode crossed the spine over the
# merge twice. Each register next to a west pin is placed in the row nearest
# its pin and held through global placement; place.tcl releases them after it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Flip-flops that a port reaches through at most two cells, data pins only
proc flops_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      # Copies that the RTL makes to sit beside their loads elsewhere
      # (flow/place_copies.tcl) are no port registers
      if {[[$iterm getMTerm] getName] eq "D" && ![string match {*_near$*} [$inst getName]]} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc flops_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[flops_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Target height of each register: the mean of its west pins
set targets [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cmd_* $name] && ![string match rsp_* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_y [[$bterm getBBox] yCenter]
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [flops_after $net 2]
  } else {
    set flops [flops_before $net 1]
  }
  foreach inst [lsort -unique $flops] {
    dict lappend targets [$inst getName] $pin_y
  }
}

# The response register's completion flags, one for each bank, load under
# rsp_ready's enable four cells from the pin, beyond the depth above, and
# global placement put them 114 to 123 um east of it: the input path from
# rsp_ready into response_done[3] read -122.3 ps after the clock tree
# (revision A, the response-path run). They go beside rsp_valid and the
# response register's other state.
set ready_y ""
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "rsp_ready"} {
    set ready_y [[$bterm getBBox] yCenter]
  }
}
if {$ready_y eq ""} {
  error "no rsp_ready pin"
}
set flags 0
foreach inst [$block getInsts] {
  if {[string match {u_response.response_done*} [$inst getName]] && [is_flop $inst]} {
    dict lappend targets [$inst getName] $ready_y
    incr flags
  }
}
if {$flags != 4} {
  error "expected 4 response completion flags, found $flags"
}

# Rows by height, with what the floorplan put in them (taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free x in a row, from the west end of the band onwards
set band_west [expr {round(1.0 * $dbu)}]
set band_east [expr {round(16.0 * $dbu)}]
proc free_x {y x_min width} {
  set x $x_min
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        lassign $span west east
        if {$x < $east && $x + $width > $west} {
          set x $east
          set moved 1
        }
      }
    }
  }
  return $x
}

set order {}
dict for {name heights} $targets {
  lappend order [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $name]
}
set held 0
foreach item [lsort -integer -index 0 $order] {
  lassign $item target name
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set base [expr {int(round(($target - [lindex $rows 0 0]) / double($row_height)))}]
  set done 0
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set index [expr {$base + $offset}]
    if {$index < 0 || $index >= [llength $rows]} {
      continue
    }
    lassign [lindex $rows $index] y row_west row_east row
    set site [[$row getSite] getWidth]
    set start [expr {$row_west + int(ceil(($band_west - $row_west) / double($site))) * $site}]
    set x [free_x $y [expr {max($start, $row_west)}] $width]
    set x [expr {$row_west + int(ceil(($x - $row_west) / double($site))) * $site}]
    if {$x + $width > min($band_east, $row_east)} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend ::port_registers $inst
    incr held
    set done 1
    break
  }
  if {!$done} {
    error "no room beside the west pins for $name"
  }
}
puts "port registers: $held held beside the west pins"

# The gate between an output register and its west pin goes with them. One
# inverter that also fed the AXI slave's read data was pulled 380 um east,
# and rsp_data[86] missed by 227 ps at placement.
set gates 0
foreach bterm [$block getBTerms] {
  if {![string match rsp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [is_flop $inst] || [[$inst getMaster] isBlock] ||
        [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set pin_y [[$bterm getBBox] yCenter]
    set width [[$inst getMaster] getWidth]
    set base [expr {int(round(($pin_y - [lindex $rows 0 0]) / double($row_height)))}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set index [expr {$base + $offset}]
      if {$index < 0 || $index >= [llength $rows]} {
        continue
      }
      lassign [lindex $rows $index] y row_west row_east row
      set site [[$row getSite] getWidth]
      set x [free_x $y [expr {max($band_west, $row_west)}] $width]
      set x [expr {$row_west + int(ceil(($x - $row_west) / double($site))) * $site}]
      if {$x + $width > min($band_east, $row_east)} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      lappend ::port_registers $inst
      incr gates
      break
    }
  }
}
puts "port registers: $gates output gates held beside the west pins"

# AXI4-Lite port registers under the channel between banks 2 and 3
#
# Global placement pulled the AXI slave to the west end of the band, next to
# the front end, about 400 um from its pins: its read data left through
# 550 um of wire and missed by 330 ps on the global routes. The registers of
# the north pins are held in the rows just under the channel's mouth.
set axi_flops {}
foreach bterm [$block getBTerms] {
  if {![string match axil_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend axi_flops {*}[flops_after [$bterm getNet] 2]
  } else {
    lappend axi_flops {*}[flops_before [$bterm getNet] 1]
  }
}
set axi_flops [lsort -unique [lmap inst $axi_flops {$inst getName}]]
set channel_west 0
set channel_east 0
set banks [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "zrwa_bank" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
}]]
lassign [lindex $banks 2] - channel_west
lassign [lindex $banks 3] channel_east -
set middle [expr {($channel_west + $channel_east) / 2}]
set west_limit [expr {$middle - round(24.0 * $dbu)}]
set east_limit [expr {$middle + round(24.0 * $dbu)}]
set held 0
set bank_south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "zrwa_bank" ? [[$inst getBBox] yMin] : [continue]}
}]]
set axi_rows [lsort -integer -decreasing -index 0 [lmap item $rows {
  expr {[lindex $item 0] + $row_height <= $bank_south ? $item : [continue]}
}]]
foreach name $axi_flops {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set done 0
  foreach item $axi_rows {
    lassign $item y row_west row_east row
    if {$row_east <= $west_limit || $row_west >= $east_limit} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {max($row_west, $west_limit)}]
    set x [free_x $y $start $width]
    set x [expr {$row_west + int(ceil(($x - $row_west) / double($site))) * $site}]
    if {$x + $width > min($east_limit, $row_east)} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend ::port_registers $inst
    incr held
    set done 1
    break
  }
  if {!$done} {
    error "no room under the channel for $name"
  }
}
puts "port registers: $held held under the channel between banks 2 and 3"

# Return queues beside the response register
#
# Global placement put each bank's return queue under its bank, up to 355 um
# from the response register, and the response lanes' four-to-one selection
# between them: on the global routes of this placement's predecessor the
# response register missed by 140.3 ps, the lane selects running east from
# the command order queue at the west port and the selected data running
# back through 250 ps of wire repeaters. The queues' flip-flops are held
# beside the west port registers, each at the height of the response bit
# that it feeds, with a free site beside each for the logic around it; the
# banks' results then cross the band once into the queues, as a full cycle.
set queue_flops {}
foreach inst [$block getInsts] {
  if {![string match {g_return*} [$inst getName]] || ![is_flop $inst] ||
      [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  lappend queue_flops $inst
}
if {[llength $queue_flops] < 2000} {
  error "return queues: found [llength $queue_flops] flip-flops, expected about 2,300"
}
set bit_y [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^rsp_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict set bit_y $bit [[$bterm getBBox] yCenter]
  }
}
set mean_y [expr {[tcl::mathop::+ {*}[dict values $bit_y]] / [dict size $bit_y]}]
set queue_west [expr {round(17.0 * $dbu)}]
set queue_east [expr {round(140.0 * $dbu)}]
set queue_rows [lmap item $rows {
  expr {[lindex $item 0] + $row_height <= $bank_south ? $item : [continue]}
}]
set held 0
foreach inst $queue_flops {
  set name [$inst getName]
  set target $mean_y
  if {[regexp {data\\\[(\d+)\\\]} $name -> bit] && [dict exists $bit_y $bit]} {
    set target [dict get $bit_y $bit]
  }
  set width [[$inst getMaster] getWidth]
  set base [expr {int(round(($target - [lindex $queue_rows 0 0]) / double($row_height)))}]
  set done 0
  for {set distance 0} {$distance < 40 && !$done} {incr distance} {
    foreach offset [expr {$distance ? [list $distance -$distance] : 0}] {
      set index [expr {$base + $offset}]
      if {$index < 0 || $index >= [llength $queue_rows]} {
        continue
      }
      lassign [lindex $queue_rows $index] y row_west row_east row
      set site [[$row getSite] getWidth]
      set x [free_x $y [expr {max($queue_west, $row_west)}] [expr {2 * $width}]]
      set x [expr {$row_west + int(ceil(($x - $row_west) / double($site))) * $site}]
      if {$x + 2 * $width > min($queue_east, $row_east)} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + 2 * $width}]]
      lappend ::port_registers $inst
      incr held
      set done 1
      break
    }
  }
  if {!$done} {
    error "no room beside the response register for $name"
  }
}
puts "port registers: $held return queue flip-flops held beside the response register"
