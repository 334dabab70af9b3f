# Timing ECO on the routed database: repair with extracted parasitics at SS
# and FF, legalize only what repair touched, and route the changed nets
# globally
source flow/kit.tcl
read_db build/$::env(DESIGN)/route/route.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

lassign $::env(LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
set block [ord::get_db_block]

# Cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min

# The same room on each layer as in global routing
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top 0.20
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master location
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The detailed router crashed (twice, at its pin access) on a database that
# kept the untouched nets' wires, so every signal wire is removed and the
# nets are routed again on fresh guides
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt
global_connect

# The detailed router crashed when it followed the repair in one session,
# so it runs in a session of its own (flow/eco_route.tcl)
write_db $::env(OUT)/eco_grt.odb
