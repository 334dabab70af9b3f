# Global routing, then repair with the routed wires' parasitics
source flow/kit.tcl
read_db build/$::env(DESIGN)/cts/cts.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

lassign $::env(LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
set_wire_rc -clock -layer M5

# M2 and M3 carry the cells' pin access, so they keep more room
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top 0.20
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# Repair on the global routes, rerouting only what it changed. Legalizing
# and rerouting move some nets, so a second round repairs on the new routes.
estimate_parasitics -global_routing
# Port budgets again with the routed clock wires in the mean arrival
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  hold_cells
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT)/congestion_repair_$round.rpt
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $::env(OUT)/grt.odb
