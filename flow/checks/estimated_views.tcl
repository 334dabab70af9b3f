# Netlist and estimated parasitics of a level before routing, laid out like
# a sign-off run's folder (layout/final.v, parasitics/CORNER.spef)
source flow/kit.tcl
read_db $::env(DB)
design_settings

set out $::env(OUT)
file mkdir $out/layout $out/parasitics

# Taps and other cells without a timing view stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# The kit has one set of wire parasitics, so every corner gets the same file
estimate_parasitics -placement -spef_file $out/parasitics/ss.spef
foreach corner $::env(SPEF_CORNERS) {
  if {$corner ne "ss"} {
    file copy -force $out/parasitics/ss.spef $out/parasitics/$corner.spef
  }
}
