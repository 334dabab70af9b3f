# Clock tree: register tree with the SRAM clock pins hung on its leaves,
# then setup and hold repair at SS and FF with the SDC read again
source flow/kit.tcl
read_db build/$::env(DESIGN)/place/place.odb
design_settings
read_sdc $::env(SDC)

# The top's clock nets run on M6 and M7, which have about 60% of M5's
# resistance and little signal load: on M5's figures the trunk reached the
# farthest bank at 405 ps, on M6's at 265 ps
lassign $::env(LAYERS) bottom top
set clock_bottom [expr {$::env(LEVEL) eq "zrwa_top" ? "M6" : "M4"}]
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_wire_rc -clock -layer [expr {$::env(LEVEL) eq "zrwa_top" ? "M6" : "M5"}]
set block [ord::get_db_block]

# SRAM clock pins off the clock net. The tree builder would put them on a
# tree of their own, clocked well ahead of the registers they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held off the tree"

# At the top, the partitions' clock pins are fed from a trunk of their own,
# and the clock gates are sized for their load
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/clock_top.tcl
  size_clock_gates
  set partition_clocks [hold_partition_clocks]
}

# Register tree, LVT buffers as the flip-flops. The top's registers spread
# over the whole band, and with the partitions' leaves (24 sinks within
# 40 um) and the tree builder's own buffer distance its leaf and branch nets
# read up to 150.3 and 178.6 ps at TT on the global routes (a trial of this
# build), against signoff's 60 ps: its leaves are smaller and its buffers
# closer.
if {$::env(LEVEL) eq "zrwa_top"} {
  set tree_args {-sink_clustering_size 12 -sink_clustering_max_diameter 20 -distance_between_buffers 40}
} else {
  set tree_args {-sink_clustering_size 24 -sink_clustering_max_diameter 40}
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable {*}$tree_args -balance_levels

# Each SRAM clock pin joins the leaf net of the nearest tree buffer that
# clocks flip-flops and hangs, through buffers alone, from the net that the
# pin was on. A buffer behind a clock gate would clock the SRAM only when the
# gate is open.
proc root_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst $net [[root_through_buffers $net] getName]
      break
    }
  }
}
if {[llength $sram_clocks] > 0 && [llength $leaves] == 0} {
  error "no leaf buffer of the register tree found"
}
# Each SRAM clock pin gets a buffer of its own beside it, driven from the net
# that feeds the nearest such leaf buffer, so the SRAM sits at the leaves'
# depth with a short wire. Hung on a leaf net itself, its wire ran up to
# 60 um and the SRAM was clocked 180 ps after the registers that feed it.
set index 0
foreach {iterm root} $sram_clocks {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance inf
  foreach {buffer net source} $leaves {
    if {$source ne [$root getName]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set driver [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  incr index
}
puts "clock tree: $index SRAM clock buffers"

# Trunk and feeds at the top, from the register trees' roots
if {$::env(LEVEL) eq "zrwa_top"} {
  set clock_feeds [build_trunk $partition_clocks]
  lappend clock_feeds {*}[build_axi_root]
}

# Timing with the tree: the SDC again, so that the port budgets count from
# the registers' mean clock arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
if {$::env(LEVEL) eq "zrwa_top"} {
  balance_feeds $clock_feeds 12.0 -placement
  # The response register 40 ps after the register mean (flow/clock_top.tcl),
  # here already so that every repair sees it
  estimate_parasitics -placement
  delay_gate_branch u_response.u_data_gate.u_icg {rsp_data*} 40.0 8.0
  detailed_placement
}
estimate_parasitics -placement
# Port budgets again with the tree's wires in the mean arrival
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(LEVEL) eq "zrwa_merge"} {
  source flow/port_skew.tcl
  if {[delay_early_port_registers 0.0] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}
repair_timing -setup -setup_margin 10 -repair_tns 100
hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUT)/cts.odb
