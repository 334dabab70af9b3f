# Placement: global placement, scan chains, repair, detailed placement
source flow/kit.tcl
read_db build/$::env(DESIGN)/floorplan/floorplan.odb
design_settings
read_sdc $::env(SDC)

lassign $::env(LAYERS) bottom top
set_routing_layers -signal $bottom-$top

set port_registers {}
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/place_port_registers.tcl
}

# Global placement, timing-driven, with the pins where the floorplan put them
global_placement -skip_io -density $::env(DENSITY) -timing_driven -routability_driven
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/place_copies.tcl
  source flow/place_reset.tcl
}

# Scan chains by location, then the scan flip-flops' inputs are all driven
source flow/scan_stitch.tcl

# Port buffers, slew, capacitance and fanout repair, then setup repair with
# the placed wires
# The functional SDC holds scan_en and test_mode by case analysis, and port
# buffering and repair pass over constant nets, which would leave the scan
# enable's thousands of pins on one unbuffered net. They are repaired free,
# then held again for timing repair.
# The top's clock ports stay unbuffered: their nets become the roots of the
# trunk and of the axi_clk tree, built with the clock tree
set clock_ports [expr {$::env(LEVEL) eq "zrwa_top" ? [get_nets {core_clk axi_clk}] : {}}]
if {[llength $clock_ports]} {
  set_dont_touch $clock_ports
}
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design {*}[wire_length_args]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(PLACE_MARGIN) -repair_tns 100
if {[llength $clock_ports]} {
  unset_dont_touch $clock_ports
}

# Legal rows. At the top, repair can leave a buffer over a partition, up to
# half a bank's width from the nearest row.
detailed_placement -max_displacement {1200 300}
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect

write_db $::env(OUT)/place.odb
