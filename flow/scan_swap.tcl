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

# CLOCK GATE TEST ENABLE
# Synthesis ties the test input of the gates it infers low, which would stop their registers in
# shift. Each goes to scan_en, so the gates open while the chains shift and follow their enables
# in capture. The RTL's own gates keep test_mode.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_input [$inst findITerm SE]
  set net [$test_input getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has an open SE"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_input disconnect
  $test_input connect $scan_enable
  lappend ties $net
  incr joined
}
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
puts "Scan swap: $joined clock gate test inputs joined to scan_en"
