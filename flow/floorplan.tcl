# Floorplan: outline, macros and pins, taps, power grid, scan flip-flops
source flow/kit.tcl

read_verilog $::env(SYNTH)
link_design $::env(LEVEL)
design_settings
read_sdc $::env(SDC)

# Outline, with rows almost up to its edges, because macros stand flush with
# them. The rows keep two rows from the south and north edges and ten sites
# from the west and east edges, so that no rail touches the outline, where it
# would lose its vias or become a pin, and the outer rows' vias clear the edge
# pins (0.384 um long). With a single row kept from the south edge, the bank's
# bottom rail had no via under its 66 um of south pins, and the output buffers
# there dropped 2.79% of VSS (first full pass record).
lassign $::env(DIE) width height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0.54 0.54 [expr {$width - 0.54}] [expr {$height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Macros go inside the rows' area, on the 0.048 um grid
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west [expr {ceil([$core xMin] / double($dbu) / 0.048) * 0.048}]
set core_south [expr {ceil([$core yMin] / double($dbu) / 0.048) * 0.048}]
set core_width [expr {[$core xMax] / double($dbu)}]
set core_height [expr {[$core yMax] / double($dbu)}]

# A coordinate on the tracks of a layer, at or above a value. Edge pins step
# by multiples of 0.192 um, the common period of the M4 to M7 tracks.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
proc on_track {layer value {period 0.192}} {
  set offset [dict get $::track_offset $layer]
  return [format %.3f [expr {$offset + ceil(($value - $offset) / $period - 1e-6) * $period}]]
}

# Pins in a row along one edge, each centred on a track of its layer
proc place_pin_row {pins edge layer start step} {
  lassign $::env(DIE) width height
  set thickness [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  set length 0.384
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position 0]; set size [list $thickness $length] }
      north { set location [list $position $height]; set size [list $thickness $length] }
      west { set location [list 0 $position]; set size [list $length $thickness] }
      east { set location [list $width $position]; set size [list $length $thickness] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [format %.3f [expr {$position + $step}]]
  }
}

# Port names in bus order, from name patterns
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Macros on the 0.048 um grid, which keeps their M4 pins on the M4 tracks
proc place_on_grid {instance x y orientation} {
  set x [format %.3f [expr {round($x / 0.048) * 0.048}]]
  set y [format %.3f [expr {round($y / 0.048) * 0.048}]]
  place_macro -macro_name $instance -location [list $x $y] -orientation $orientation
}

# Macros of one master, by their database names in name order
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no instance of $master"
  }
  return [lsort -dictionary $names]
}

# Macro and pin placement of this level
source flow/floorplan_$::env(LEVEL).tcl

# Taps, with the rows cut 2 um around every macro and partition
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Scan flip-flops, then the grid that supplies them
source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $::env(OUT)/floorplan.odb
write_verilog $::env(OUT)/floorplan.v
report_design_area
