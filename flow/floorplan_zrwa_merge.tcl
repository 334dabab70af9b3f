# Merge: the descriptor queue's two macros as a facing pair on the south edge

lassign $::env(DIE) width height
set grid 0.048
proc grid_down {value} { format %.3f [expr {floor($value / $::grid + 1e-6) * $::grid}] }

# Queue macros flush with the south edge at the east end. They share address
# and controls, which sit in the column between them.
set queue [macros_of fakeram_256x64]
set queue_width 16.72
set column 16.0
set east_x [grid_down [expr {$::core_width - $queue_width}]]
set west_x [grid_down [expr {$east_x - $column - $queue_width}]]
place_on_grid [lindex $queue 0] $west_x $::core_south MY
place_on_grid [lindex $queue 1] $east_x $::core_south R0

# Bank and top side on the north edge, on M5. The clock pin takes the middle
# of the edge, the walk interface with its 192-bit read data lies east of it,
# and the test ports, flush, cleanup, FLUSH_DONE and completion events west.
set pitch 0.192
set west [concat [port_names {core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
  [port_names {banks_ready fls_* fdn_* cmp_* open_flushes* cln_*}]]
set east [port_names wlk_*]
set middle [on_track M5 [expr {$width / 2}]]
place_pin_row core_clk north M5 $middle 0
place_pin_row $west north M5 [format %.3f [expr {$middle - [llength $west] * $pitch}]] $pitch
place_pin_row $east north M5 [format %.3f [expr {$middle + $pitch}]] $pitch

# Chip ports on the south edge, on M5, centred under the column between the
# queue macros, where the descriptor buffer takes the queue's read data. Like
# every partition pin they keep the 0.192 um period, which leaves room for a
# power strap between two pins.
set south [concat [port_names fcmp_*] [port_names cpy_*]]
set column_middle [expr {($west_x + $queue_width + $east_x) / 2}]
place_pin_row $south south M5 [on_track M5 [expr {$column_middle - [llength $south] * 0.096}]] 0.192
