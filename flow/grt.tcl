# Global routing, then repair with the routed wires' parasitics
source flow/kit.tcl
# The clock tree with its leaves repaired (flow/leaves.tcl)
read_db $::env(OUT)/leaves.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source flow/grt_settings.tcl
# No region adjustment over the blocked spine: with one there, the gcell
# column at the blockage's west edge kept 3 horizontal tracks against about
# 30 elsewhere in the spine, and the placed top overflowed by 226 after 40
# iterations. Without it the same placement routed with no overflow in
# 73 seconds (the floorplan revision record).
# A build that routes on with overflow (the top, flow/levels.mk) stops the
# congestion iterations at 5: on the top, 30 had not ended after 70 minutes,
# and the overflow that is left does not go away by more of them
if {$::env(OVERFLOW) eq "allow"} {
  global_route -congestion_iterations 5 -congestion_report_file $::env(OUT)/congestion.rpt -verbose \
    -allow_congestion
} else {
  global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion.rpt -verbose
}

# Repair. The partitions repair on the global routes, rerouting only what
# each round changed. On the top the router's update after each new repeater
# scanned its whole grid (FastRoute's 2D edge check), and the first
# repair_design had not ended after 15 minutes, so the top repairs on placed
# wire parasitics, with its clock nets on M6's figures, and is routed again
# in full after each round. The top keeps scan_en and test_mode held, since
# placement has buffered their nets. Legalizing and rerouting move some
# nets, so a second round repairs on the new routes.
# Revision B's merge repairs the same way (flow/levels.mk): its incremental
# router stopped in the first setup repair with GRT-0229 (an edge usage of
# 65535), at 3 and 4 threads alike.
set top [expr {$::env(LEVEL) eq "zrwa_top"}]
set full [expr {$top || $::env(GRT_REPAIR) eq "full"}]
set parasitics [expr {$full ? "-placement" : "-global_routing"}]
proc repair_begin {} {
  estimate_parasitics $::parasitics
  if {!$::full} {
    global_route -start_incremental
  }
  if {!$::top} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}
proc repair_end {report} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {$::full} {
    global_route -congestion_iterations 100 -congestion_report_file $report
  } else {
    global_route -end_incremental -allow_congestion -congestion_report_file $report
  }
}

estimate_parasitics -global_routing
# Port budgets again with the routed clock wires in the mean arrival
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A build that routes on with overflow skips the repair rounds
set rounds [expr {$::env(OVERFLOW) eq "allow" ? {} : {1 2}}]
foreach round $rounds {
  repair_begin
  repair_design {*}[wire_length_args]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  hold_cells
  # 20 ps of margin: the bank's input-port hold paths lost up to 10 ps
  # between the global routes and the extracted wires (second pass)
  repair_timing -hold -hold_margin 20 -max_buffer_percent 40
  detailed_placement
  repair_end $::env(OUT)/congestion_repair_$round.rpt
}
# Setup and hold repair and legalizing came after the last slew repair: in the
# first full pass 251 bank pins left the stage over the slew limit (worst
# 529.7 ps, an OR4x1 driving 17 loads). A last round repairs slew and load
# alone on the new routes, with 15% margin for the detailed router's detours
# (the merge's 12 pins missed by 1.4 ps).
if {$::env(OVERFLOW) ne "allow"} {
  repair_begin
  repair_design -slew_margin 15 -cap_margin 15 {*}[wire_length_args]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Legalizing an upsized flip-flop can move it tens of um from its leaf buffer
  # (the bank's walk data registers, 55 um: 209.9 ps of clock slew at TT in the
  # second pass), so the clock nets are repaired on the new routes as well
  repair_clock_nets
  detailed_placement
  repair_end $::env(OUT)/congestion_repair_3.rpt

}
# The top's clock feeds balanced again on the global routes, after the
# repairs: with their delay cells added inside an incremental round,
# repair_design stopped on the parasitics (EST-0104). The few new nets get
# routes from a full global route.
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/clock_top.tcl
  estimate_parasitics -global_routing
  balance_feeds [recover_feeds] 12.0 -global_routing
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion_feeds.rpt
}
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
# flow/leaves.tcl checks the clock leaves again on this result
write_db $::env(OUT)/repaired.odb
