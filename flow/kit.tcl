# ASAP7 views, corners and parasitics estimates for every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
# Abstracts of the hardened partitions, at the top
foreach block $::env(BLOCKS) {
  read_lef $block.lef
}

# Timing views, one set of files for each corner. The kit's own list of
# harmless Liberty warnings is read first.
source $platform/liberty_suppressions.tcl
set corner_names [dict create ss SS ff FF tt TT]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set tag [dict get $corner_names $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have only a typical view, which every corner reads
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner ${block}_$corner.lib
  }
}

# Settings that need the design loaded, applied by every stage: cells that
# the flow never adds (tiny and fractional drives, flip-flops without a scan
# twin, latches and clock gates), and the kit's wire parasitics until
# extraction
proc design_settings {} {
  set_dont_use [get_lib_cells {
    */*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4* */DFFASRHQN* */DHL* */DLL* */ICG*
  }]
  source $::platform/setRC.tcl
}

# The top's broadcast nets (command lanes into all four banks, about 420 um)
# have loads on the partitions' pins, whose models carry no slew limit, so
# slew repair saw only the near end: on the patch run's top one inverter drove
# such a net with 1,276 ps of slew at bank 3's pin, which flat timing read as
# a setup miss (-633.5 ps) inside the bank. A wire length limit buffers them.
proc wire_length_args {} {
  if {$::env(LEVEL) eq "zrwa_top"} {
    return {-max_wire_length 150}
  }
  return {}
}

# Every SRAM input needs 50 ps of hold at each corner. The kit's delay cells
# (HB*xp67), which the flow otherwise leaves alone, give that with a third of
# the buffers.
proc hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
}
