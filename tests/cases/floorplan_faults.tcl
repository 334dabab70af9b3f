# Faults for the floorplan check, planted in a copy of the placed bank:
# a rotated macro, a cell in a keep-out, a pin on the wrong edge, a broken
# scan chain and a supply strap above the partition's layers
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A table macro turned by 90 degrees
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
set rotated [lindex $macros 0]
$rotated setPlacementStatus PLACED
$rotated setOrient R90
puts "fault: [$rotated getName] rotated"

# A buffer moved next to a bitmap, inside its 2 um keep-out
foreach inst [$block getInsts] {
  if {[string match BUFx2* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    $moved setLocation [expr {[$box xMax] + 1 * $dbu / 2}] [expr {[$box yMin] + 10 * $dbu}]
    puts "fault: [$moved getName] beside [$inst getName]"
    break
  }
}

# A south pin moved to the north edge
set pin [$block findBTerm req_valid]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set bpin [lindex [$pin getBPins] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
set length [expr {[$box yMax] - [$box yMin]}]
set height [[$block getDieArea] yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin $layer $x [expr {$height - $length}] [expr {$x + $width}] $height
$bpin setPlacementStatus PLACED
puts "fault: req_valid on the north edge"

# A scan chain cut at its tenth flip-flop
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 10} {
    [$inst findITerm SI] disconnect
    puts "fault: [$inst getName] scan input open"
    break
  }
}

# A VDD strap on M7, above the partition's layers
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] 0 [expr {10 * $dbu}] [expr {20 * $dbu}] \
  [expr {10 * $dbu + 544}] STRIPE
puts "fault: VDD strap on M7"

write_db $::env(OUT)/faults.odb
