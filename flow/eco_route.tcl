# Detailed routing of the nets that the timing ECO changed
source flow/kit.tcl
read_db build/$::env(DESIGN)/eco/eco_grt.odb
design_settings

lassign $::env(LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
detailed_route -output_drc $::env(OUT)/eco_drc.rpt -verbose 1
write_db $::env(OUT)/eco.odb
