# Bumps on a 50 um pitch for each rail, and the points where each pad feeds
# the M9 straps under it. One point for a bump would spend the top's share of
# the drop under the table macros, so each pad feeds its straps over 12 um.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(DIE) width height

# Centre lines of the M9 straps of each rail
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
}

# VDD bumps at (25 + 50i, 25 + 50j) and VSS bumps at (50i, 50j) of revision A,
# which keep their places on the chip in revision B. A pad is 16 um square.
set half_pad 8.0
set sources [open $::env(OUT)/power_sources.tsv w]
puts $sources "net\tlayer\tx\ty\tbump_x\tbump_y"
foreach {net first} {VDD 25.0 VSS 50.0} {
  for {set x $first} {$x + $half_pad <= $width} {set x [expr {$x + 50.0}]} {
    for {set y_a $first} {$y_a - $strip + $half_pad <= $height} {set y_a [expr {$y_a + 50.0}]} {
      set y [expr {$y_a - $strip}]
      if {$y - $half_pad < 0} continue
      set fed 0
      foreach strap $straps($net) {
        if {abs($strap - $x) > $half_pad - 0.8} continue
        foreach offset {-6.0 -2.0 2.0 6.0} {
          puts $sources [format "%s\tM9\t%.3f\t%.3f\t%.1f\t%.3f" $net $strap [expr {$y + $offset}] $x $y]
        }
        incr fed
      }
      if {!$fed} {
        error "the $net bump at ($x, $y) has no M9 strap under its pad"
      }
    }
  }
}
close $sources
