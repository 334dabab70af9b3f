# Flat clock insertion delay to every flip-flop and macro clock pin, and
# skew over the core_clk domain, at one corner in functional mode
source flow/checks/flat.tcl
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)

# Sinks with their late arrival on the active edge. Clock gates are no
# sinks, and every clock edge is at time zero, so the arrival is the latency.
set falling [all_registers -clock_pins -fall_clock [all_clocks]]
set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set edge [expr {$pin in $falling ? "fall" : "rise"}]
  foreach clock $clocks {
    dict set arrivals [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_$edge]
  }
}
item "clock at every sink $corner" [expr {$unclocked eq "" && [dict size $arrivals]}] \
  [expr {$unclocked eq {} ? "[llength [all_registers]] flip-flops and macros" :
    "[llength $unclocked] without a clock, first [lrange $unclocked 0 2]"}]

# Insertion delay in each clock domain, and the spread by level
dict for {clock sinks} $arrivals {
  set ranked [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $ranked 0 1] earliest_pin earliest
  lassign [lrange $ranked end-1 end] latest_pin latest
  set over 0
  foreach {pin arrival} $ranked {
    if {$arrival > $insertion_limit} {
      incr over
    }
  }
  item "insertion $clock $corner" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at most (limit %s), at %s; %d of %d sinks over" $latest $insertion_limit $latest_pin \
      $over [dict size $sinks]]
  if {$clock eq "core_clk"} {
    item "skew $clock $corner" [expr {$latest - $earliest <= $skew_limit}] \
      [format "%.1f ps (limit %s), %.1f ps at %s to %.1f ps at %s" [expr {$latest - $earliest}] $skew_limit \
        $earliest $earliest_pin $latest $latest_pin]
  }
  set by_level [dict create]
  foreach {pin arrival} $sinks {
    dict lappend by_level [level_of $pin] $arrival
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [dict get $by_level $level]
    puts [format "  %-8s %-8s %6d sinks  %7.1f to %7.1f ps, mean %7.1f" $clock $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Every sink, for the report folder
set out [open $reports/clock_arrival.txt w]
dict for {clock sinks} $arrivals {
  foreach {pin arrival} [lsort -real -stride 2 -index 1 $sinks] {
    puts $out [format "%s %.1f %s" $clock $arrival $pin]
  }
}
close $out

finish
