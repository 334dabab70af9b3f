# Fill, supplies, the final database, netlist and DEF, and timing on the
# extracted wires at every corner
source flow/kit.tcl
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "route"}]
read_db build/$::env(DESIGN)/$from/$from.odb

# The kit flow's fill: decap where it fits, plain fill in the gaps, in each
# flavour, since a gap takes the flavour of its neighbours
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
# Fill goes in before the flow's list of unused cells, which would bar the
# one-site filler (*xp*), without which no gap can be filled
filler_placement $fill
check_placement -verbose
global_connect

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One extraction, read into each corner by name. Extracted once with both
# corners loaded, the bank's report read setup +59.8 ps where signoff and a
# session of one corner read -109.3 ps (first full pass record).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
proc load_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OUT)/final.spef
  }
}
load_parasitics
# The SDC again once the wires are in, so that the port budgets count from
# the mean clock arrival with the wires' delay, as signoff's do
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics
set report $::env(OUT)/timing.rpt
sta::redirect_file_begin $report
puts "Routed timing of $::env(DESIGN), extracted, corners $::env(CORNERS)\n"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $::env(CORNERS) {
  puts "\n== $corner"
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
