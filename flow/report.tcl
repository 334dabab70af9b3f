# Placed timing at SS, cell counts, utilization and flavour shares, with the
# checks that stop the flow: unconstrained endpoints and unconnected supplies
source flow/kit.tcl
set stage $::env(STAGE)
read_db build/$::env(DESIGN)/$stage/$stage.odb
design_settings
read_sdc $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(OUT)/timing.rpt
set summary $::env(OUT)/summary.txt

# Cells by kind and flavour
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
  dict incr counts $flavour
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]

# Timing
sta::redirect_file_begin $report
puts "Placed timing of $::env(DESIGN) at SS, [sta::format_time [sta::time_ui_sta 1] 0] clock units\n"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "\nWorst endpoints"
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end
puts "\nWorst paths"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Constraint check: unconstrained endpoints, unclocked registers, loops and
# outputs without a delay. Inputs without a delay are left out, because the
# asynchronous reset pins have none, only their maximum delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay -loops \
  -generated_clocks
set constraint_problems [string trim [sta::redirect_string_end]]

# The first stages of the reset synchronizers are bounded only by the
# set_max_delay on the reset pins, which check_setup does not count as a
# constraint. Every other unconstrained endpoint stops the flow.
set endpoints {}
set others {}
foreach line [split $constraint_problems "\n"] {
  set line [string trim $line]
  if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
    continue
  }
  if {[regexp {^u_(core|axi)_reset_sync\.stage_first\S*/D$} $line]} {
    continue
  }
  if {[regexp {^\S+/\S+$} $line] || [regexp {^[A-Za-z_\[\]0-9.$]+$} $line]} {
    lappend endpoints $line
  } elseif {$line ne ""} {
    lappend others $line
  }
}
set constraint_problems [string trim [join [concat $others $endpoints] "\n"]]
if {$endpoints ne ""} {
  set constraint_problems "unconstrained endpoints:\n$constraint_problems"
}
set out [open $report a]
puts $out "\nConstraint check\n[expr {$constraint_problems eq "" ? "clean" : $constraint_problems}]"
close $out

set out [open $summary w]
puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict for {key value} $counts {
  puts $out "$key $value"
}
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.1f" $utilization]
puts $out [format "slvt_share_pct %.1f" $slvt_share]
close $out
puts [read [open $summary]]

# Stops
if {$constraint_problems ne ""} {
  error "check_setup: $constraint_problems"
}
# The top's grid has no pins: the bumps feed its M9 straps
set grid_args {}
if {$::env(LEVEL) eq "zrwa_top"} {
  set grid_args -dont_require_terminals
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_args
}
