# Flat setup and hold of the whole chip at one corner in one mode
source flow/checks/flat.tcl
set label "$mode $corner"

# Registers reached by no clock would drop out of every path
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
item "clocked registers $label" [expr {$unclocked eq ""}] \
  [expr {$unclocked eq {} ? "all [llength [all_registers]]" :
    "[llength $unclocked] without a clock, first [lrange $unclocked 0 2]"}]

# Worst and total negative slack
set boundary [get_pins [lmap name [dict keys $partitions] { string cat $name /* }]]
foreach {check side} {setup max hold min} {
  set worst_slack [sta::worst_slack_cmd $side]
  if {$worst_slack > 1e10} {
    item "$check $label" 0 "no constrained path"
    continue
  }
  set wns [sta::time_sta_ui $worst_slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  item "$check $label" [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]

  # Paths that enter or leave a partition, with the level of each end
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $crossing]} {
    item "$check across partitions $label" 0 "no path through a partition pin"
    continue
  }
  set worst_crossing [get_property [lindex $crossing 0] slack]
  item "$check across partitions $label" [expr {$worst_crossing >= 0}] [format "worst %.1f ps" $worst_crossing]
  foreach end $crossing {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts [format "  %9.1f ps  %-8s -> %-8s  %s -> %s" [get_property $end slack] [level_of $from] [level_of $to] \
      $from $to]
  }

  # Report with the paths already found, since every search of the flat
  # chip takes about a minute. A search frees the paths of the one before,
  # so the crossing paths are written out before the next.
  sta::redirect_file_begin $reports/$check.rpt
  puts "Flat $check, $label\n"
  set options {-format end}
  sta::parse_report_path_options report_checks options full 0
  puts "Worst endpoints of paths through partition pins"
  sta::report_path_ends $crossing
  set options {-fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  puts "\nWorst paths through partition pins"
  sta::report_path_ends [lrange $crossing 0 2]
  set worst [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  puts "\nWorst paths"
  sta::report_path_ends [lrange $worst 0 2]
  set options {-format end}
  sta::parse_report_path_options report_checks options full 0
  puts "\nWorst endpoints"
  sta::report_path_ends $worst
  sta::redirect_file_end
}

finish
