# The physical ECO's detailed route: the changed nets alone, on a database
# whose other routed nets flow/hold_wires.py has made special (held)
source flow/kit.tcl
read_db $::env(OUT)/held.odb
design_settings
lassign $::env(LAYERS) bottom top
set is_top [expr {$::env(LEVEL) eq "zrwa_top"}]
set_routing_layers -signal $bottom-$top -clock [expr {$is_top ? "M6" : "M4"}]-$top
source flow/grt_settings.tcl
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt
# The global router routes the held nets too, and the detailed router stops on
# a guide of a net that it does not route (DRT-0218)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net clearGuides
    incr cleared
  }
}
puts "fix_route: the guides of $cleared held nets cleared"
# END_ITER: the round's last iteration (0: the router's own end)
set bound {}
if {$::env(END_ITER) > 0} {
  set bound [list -droute_end_iter $::env(END_ITER)]
}
detailed_route -output_drc $::env(OUT)/fix_drc.rpt -output_maze $::env(OUT)/maze.log -verbose 1 {*}$bound
write_db $::env(OUT)/routed.odb
