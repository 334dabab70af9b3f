# Clock tree: a partition's tree and the top's register branches built level
# by level, the top's trunk and feeds, then setup and hold repair at SS and
# FF with the SDC read again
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

# At the top, the partitions' clock pins are fed from a trunk of their own
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/clock_top.tcl
  set partition_clocks [hold_partition_clocks]
}

# A partition's tree is built level by level (flow/clock_tree.tcl), and
# each clock gate is sized for its load there
source flow/clock_tree.tcl
if {$::env(LEVEL) ne "zrwa_top"} {
  build_level_tree [[$block findBTerm core_clk] getNet] $sram_clocks
} else {
  # The top's flip-flops: branches built level by level, which hang from the
  # trunk below (flow/clock_top.tcl). The tree builder's register tree under
  # one root reached them at 512.2 ps at SS with a trunk stage every 80 um
  # (a trial of this stage), against a target of about 480 ps once the
  # banks' own trees were rebuilt. axi_clk's 72 flip-flops keep the tree
  # builder's tree. Its leaves are small and its buffers close: with 24 sinks
  # within 40 um and its own buffer distance, the top's leaf and branch nets
  # read up to 150.3 and 178.6 ps at TT on the global routes (a trial of the
  # floorplan revision), against signoff's 60 ps.
  if {[llength $sram_clocks]} {
    error "clock tree: the top's flow has no place for SRAM clock pins"
  }
  set register_branches [build_level_tree [$block findNet core_clk] {} 0]
  clock_tree_synthesis -clk_nets axi_clk -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -distance_between_buffers 40 -balance_levels
}

# Trunk and feeds at the top, with the register branches
if {$::env(LEVEL) eq "zrwa_top"} {
  set clock_feeds [build_trunk $partition_clocks $register_branches]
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
if {$::env(LEVEL) ne "zrwa_top"} {
  balance_partition_leaves 25.0
  detailed_placement
  estimate_parasitics -placement
  report_partition_tree
}
if {$::env(LEVEL) eq "zrwa_top"} {
  # Leaves balanced within each register branch first, then the branches as
  # feeds: the branches alone left the top's flip-flops at 460.7 to 526.6 ps
  # at SS (a trial of this stage)
  set groups {}
  foreach branch $register_branches {
    lappend groups [leaves_below [[$branch findITerm Y] getNet]]
  }
  balance_partition_leaves 25.0 $groups
  detailed_placement
  balance_feeds $clock_feeds 12.0 -placement
  # The response register 40 ps after the register mean (flow/clock_top.tcl),
  # here already so that every repair sees it
  estimate_parasitics -placement
  delay_gate_branch {*}$::response_branch 8.0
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
