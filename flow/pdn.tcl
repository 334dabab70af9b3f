# Power grid: rails on M1 and M2, straps on M5 and M6, and in the top M7 to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$::env(LEVEL) ne "zrwa_top"} {

  # Partition grid, whose M6 straps are the pins that the top lands on
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The macros' M4 rails join the M5 straps that cross them
  define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} \
    -halo {2 2 2 2} -orient {R0 MY}
  add_pdn_connect -grid memories -layers {M4 M5}

} else {

  # Top grid for its own rows, with M7 straps that also cross the partitions,
  # and M8 and M9 straps for power alone. The via pitches keep the V6 and V8
  # cuts apart by the deck's spacing.
  define_pdn_grid -name core
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The partitions' M6 pins join the M7 straps that cross them
  define_pdn_grid -name partitions -macro -cells {zrwa_bank zrwa_merge} -halo {1 1 1 1}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

if {$::env(LEVEL) eq "zrwa_top"} {
  source flow/bumps.tcl
}
