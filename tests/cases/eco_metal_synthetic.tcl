# DESIGN
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SHORT LOCAL NETS
# Nets of two or three cell pins whose wire lies on M2 to M4 alone, one from each tile of a 5 x 4
# grid over the die, so that the case reroutes small nets spread over the whole block.
proc routed_layers {net} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc plain {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  foreach layer [routed_layers $net] {
    if {$layer ni {M1 M2 M3 M4}} {
      return 0
    }
  }
  return 1
}

set die [$block getDieArea]
set columns 5
set rows 4
set chosen {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[llength [$net getITerms]] ni {2 3} || ![plain $net]} {
    continue
  }
  set length [expr {double([[$net getWire] getLength]) / $units}]
  if {$length < 3 || $length > 15} {
    continue
  }
  set box [[$net getWire] getBBox]
  set column [expr {int($columns * ([$box xMin] - [$die xMin]) / [$die dx])}]
  set row [expr {int($rows * ([$box yMin] - [$die yMin]) / [$die dy])}]
  if {![dict exists $chosen $column,$row]} {
    dict set chosen $column,$row [$net getName]
  }
}

# PIN SWAP
# The first two-input NAND whose input nets both qualify gets its inputs swapped.
set swapped ""
foreach inst [$block getInsts] {
  if {![string match NAND2* [[$inst getMaster] getName]]} {
    continue
  }
  set net_a [[$inst findITerm A] getNet]
  set net_b [[$inst findITerm B] getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b || ![plain $net_a] || ![plain $net_b]} {
    continue
  }
  if {[$net_a getName] in [dict values $chosen] || [$net_b getName] in [dict values $chosen]} {
    continue
  }
  set swapped $inst
  break
}
if {$swapped eq ""} {
  error "no two-input NAND with two plain input nets"
}

# OUTPUTS
# The first short net is also moved onto a new net, as a mapping does for a new connection.
set renamed [lindex [lsort [dict values $chosen]] 0]
set file [open $::env(CASE_OUTPUT)/edit.tcl w]
puts $file "set block \[ord::get_db_block\]"
puts $file "set old_net \[\$block findNet {$renamed}\]"
puts $file "set new_net \[odb::dbNet_create \$block eco_synthetic_net\]"
puts $file "foreach pin \[\$old_net getITerms\] {"
puts $file "  \$pin disconnect"
puts $file "  \$pin connect \$new_net"
puts $file "}"
puts $file "odb::dbNet_destroy \$old_net"
puts $file "set inst \[\$block findInst {[$swapped getName]}\]"
puts $file "set pin_a \[\$inst findITerm A\]"
puts $file "set pin_b \[\$inst findITerm B\]"
puts $file "set net_a \[\$pin_a getNet\]"
puts $file "set net_b \[\$pin_b getNet\]"
puts $file "\$pin_a disconnect"
puts $file "\$pin_b disconnect"
puts $file "\$pin_a connect \$net_b"
puts $file "\$pin_b connect \$net_a"
close $file

set touched [lsort [concat [dict values $chosen] eco_synthetic_net \
  [list [[[$swapped findITerm A] getNet] getName] [[[$swapped findITerm B] getNet] getName]]]]
set file [open $::env(CASE_OUTPUT)/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file

# HELD CASE
# The same list with one net that has wire on M7, which the stage must refuse.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && "M7" in [routed_layers $net]} {
    set file [open $::env(CASE_OUTPUT)/touched_nets_held.txt w]
    puts $file [join [concat $touched [list [$net getName]]] "\n"]
    close $file
    break
  }
}
puts "Synthetic edit: [dict size $chosen] short nets, $renamed moved onto a new net, inputs of [$swapped getName] swapped"
