# Scan flip-flops in place of the plain ones. The swap keeps each register's
# name and connections, and ties its scan enable to the scan_en port. The scan
# inputs stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Reset synchronizer stages stay plain flip-flops
set synchronizers {}
set listing [open [file dirname $::env(SYNTH)]/reset_sync.txt]
foreach path [split [string trim [read $listing]] "\n"] {
  if {$path ne ""} {
    lappend synchronizers $path.*
  }
}
close $listing

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped scan flip-flops, $kept reset synchronizer stages kept plain"
