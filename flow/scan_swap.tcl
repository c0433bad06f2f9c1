set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every DFFHQN flop becomes the SDFH flop of the same drive, named as before. The TAP stays
# unscanned. SE goes to scan_en now and SI is left open until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set map [open $::env(RESULTS_DIR)/scan_swap.tsv w]
puts $map "instance\tfunctional\tscan"
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_tap.* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  puts $map "$name\t[$master getName]\t[$scan_master getName]"
  incr swapped
}
close $map
puts "Scan swap: $swapped flops swapped, $kept TAP flops kept"
