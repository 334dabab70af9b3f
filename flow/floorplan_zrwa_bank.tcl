# Bank: table macros in two facing pairs across the north, bitmaps on the south edge

lassign $::env(DIE) width height
set grid 0.048
proc grid_down {value} { format %.3f [expr {floor($value / $::grid + 1e-6) * $::grid}] }
proc grid_up {value} { format %.3f [expr {ceil($value / $::grid - 1e-6) * $::grid}] }

# Table macros flush with the north edge. Each pair faces a logic column that
# holds the insert logic of both, and the two inner macros stand back to back.
set table [macros_of fakeram_256x128]
set table_width 16.72
set table_y [grid_down [expr {$::core_height - 84.0}]]
set column [expr {($::core_width - $::core_west - 4 * $table_width) / 2}]
set x1 [grid_down [expr {$::core_west + $table_width + $column}]]
set x2 [grid_up [expr {$x1 + $table_width}]]
set x3 [grid_down [expr {$::core_width - $table_width}]]
place_on_grid [lindex $table 0] $::core_west $table_y MY
place_on_grid [lindex $table 1] $x1 $table_y R0
place_on_grid [lindex $table 2] $x2 $table_y MY
place_on_grid [lindex $table 3] $x3 $table_y R0

# Bitmaps flush with the south edge, pins towards the control logic. The
# sector-valid bitmap and its copy are written together, so they face one
# column at the east corner. The slot bitmap sits at the west corner.
set bitmaps [macros_of fakeregfile_128x64]
foreach {role pattern} {valid *valid_bitmap* copy *walk_bitmap* slot *slot_bitmap*} {
  set found [lsearch -all -inline $bitmaps $pattern]
  if {[llength $found] != 1} {
    error "expected one $role bitmap ($pattern) among $bitmaps"
  }
  set bitmap($role) [lindex $found 0]
}
set bitmap_width 8.36
set valid_x [grid_down [expr {$::core_width - $bitmap_width}]]
set copy_x [grid_down [expr {$valid_x - 10.0 - $bitmap_width}]]
place_on_grid $bitmap(slot) $::core_west $::core_south MY
place_on_grid $bitmap(copy) $copy_x $::core_south MY
place_on_grid $bitmap(valid) $valid_x $::core_south R0

# Pins on the south edge, on M5 and on the 0.192 um period, which leaves room
# for a power strap between two pins. The clock pin takes the middle of the
# edge, the lookup interface lies west of it towards the front end, and the
# test ports, flush, cleanup and walk interfaces east of it towards the merge.
set lookup [port_names {bank_ready req_credit res_* req_*}]
set east [concat [port_names {core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
  [port_names {fls_* cln_*}] [port_names wlk_*]]
set middle [on_track M5 [expr {$width / 2}]]
place_pin_row core_clk south M5 $middle 0
place_pin_row $lookup south M5 [format %.3f [expr {$middle - [llength $lookup] * 0.192}]] 0.192
place_pin_row $east south M5 [format %.3f [expr {$middle + 0.192}]] 0.192
