# The partitions' reset pins get an inverter of their own beside the core
# reset register
#
# Synthesis gives the core reset register (a scan flip-flop with an inverted
# output only) one inverter for all 69 loads of core_reset_n: 64 cells of
# the top, spread over the die, and the reset pins of the four banks and the
# merge. Placement puts that inverter at the middle of its loads, and the
# buffer tree of repair_design follows the loads, not the paths: in the
# clock-tree run's top A the register stood at x = 20 um beside bank 0, its
# inverter at x = 344 um, and bank 0's reset ran out east through five
# buffers and back west through four (-59.4 ps of setup in its signoff run).
# A second inverter on the register's output drives only the five partition
# pins (along y = 70.8 um and the merge's north edge); it starts beside the
# register, and repair_design buffers its net along the pins.
set block [ord::get_db_block]
set reset_net [$block findNet core_reset_n]
if {$reset_net eq "NULL"} {
  error "place reset: no net core_reset_n"
}
set driver ""
set partition_pins {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
  error "place reset: core_reset_n is not driven by an inverter"
}
if {[llength $partition_pins] != 5} {
  error "place reset: expected 5 partition reset pins on core_reset_n, found [llength $partition_pins]"
}
set inverter [$driver getInst]
set register_net [[$inverter findITerm A] getNet]
set register ""
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register [$iterm getInst]
  }
}
if {$register eq "" || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
  error "place reset: the inverter of core_reset_n is not driven by a flip-flop"
}

set net [odb::dbNet_create $block core_reset_n_partitions]
set inst [odb::dbInst_create $block [$inverter getMaster] core_reset_n_partitions_inv]
[$inst findITerm A] connect $register_net
[$inst findITerm Y] connect $net
foreach iterm $partition_pins {
  $iterm disconnect
  $iterm connect $net
}
lassign [$register getLocation] x y
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "place reset: [llength $partition_pins] partition reset pins on [$inst getName] beside [$register getName]\
  at [format %.1f [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um"
