set chain_count 16
set max_imbalance 0.05

set failures 0
set passes 0
proc result {ok name detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name $detail"
  } else {
    incr failures
    puts "FAIL $name $detail"
  }
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# DESIGN
set source $::env(CHAIN_DESIGN)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $source
}
set block [ord::get_db_block]

# REGISTER RECORD
# Synthesis records the RTL bit behind every flop and whether QN gives it inverted.
set register_of [dict create]
set record [open $::env(REGISTER_RECORD)]
while {[gets $record line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] register fate instance pin polarity
  if {$fate eq "kept"} {
    dict set register_of $instance [list $register $polarity]
  }
}
close $record

# SPARE FLOPS OF A REVISION
# A metal-only revision gives some spare flops a register of its RTL. They keep their spare names
# in the netlist, so the spare map names the register, and the revision's record its polarity.
set spare_register [dict create]
set revision ""
if {[info exists ::env(CHAIN_SPARE_MAP)] && $::env(CHAIN_SPARE_MAP) ne ""} {
  set revision $::env(CHAIN_REVISION)
  set polarity_of [dict create]
  set record [open $::env(CHAIN_SPARE_RECORD)]
  while {[gets $record line] >= 0} {
    lassign [split $line \t] register fate instance pin polarity
    if {$fate eq "kept"} {
      dict set polarity_of $register $polarity
    }
  }
  close $record
  set map [open $::env(CHAIN_SPARE_MAP)]
  while {[gets $map line] >= 0} {
    lassign [split $line \t] spare master region function
    if {![regexp {^register (.+)$} $function -> register]} {
      continue
    }
    if {![dict exists $polarity_of $register]} {
      error "register $register of $spare is not in $::env(CHAIN_SPARE_RECORD)"
    }
    dict set spare_register $spare [list $register [dict get $polarity_of $register]]
  }
  close $map
  if {[dict size $spare_register] == 0} {
    error "no spare flop takes a register in $::env(CHAIN_SPARE_MAP)"
  }
}

# CLOCK SOURCE
# A clock net is followed back through buffers, inverters and clock gates to a root mux or to
# the tck port. H is the hclk root.
proc clock_source {net} {
  global source_of_net
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists source_of_net($net)]} {
    return $source_of_net($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "tck"} {
      set found tck
    }
  }
  foreach iterm [$net getITerms] {
    if {$found ne {} || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_root_(g[012]|h)\.u_mux$} [plain [$inst getName]] -> root]} {
      set found [string toupper $root]
    } elseif {[regexp {^ICG} $master]} {
      set found [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set source_of_net($net) $found
  return $found
}

# SCAN SINKS OF A NET
# Returns {kind object inversions} for every SI pin, latch D pin or scan_out port reached from
# the net through buffers and inverters.
proc scan_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend sinks [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set turn [string match INV* $master]
        lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + $turn}]]
      }
    }
  }
  return $sinks
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

# WALK EVERY CHAIN
set rows {}
set lengths {}
set latch_count 0
set change_count 0
for {set port 0} {$port < $chain_count} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set inversions 0
  set cells {}
  set latches {}
  set problem {}
  set tail_port {}
  while {$problem eq {}} {
    set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net $inversions]}]
    if {[llength $sinks] != 1} {
      set after [expr {[llength $cells] ? [plain [[lindex $cells end 0] getName]] : "scan_in\[$port\]"}]
      set problem "[llength $sinks] scan sinks after $after"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    if {$kind eq "port"} {
      set tail_port [$object getName]
      break
    }
    if {$kind eq "latch"} {
      lappend latches [list [llength $cells] [clock_source [[$object findITerm CLK] getNet]]]
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict get $scan_flops $object]} {
      set problem "[plain [$object getName]] reached twice"
      break
    }
    dict set scan_flops $object 1
    lappend cells [list $object $inversions [clock_source [[$object findITerm CLK] getNet]]]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  result [expr {$problem eq {} && $tail_port eq "scan_out\[$port\]"}] connectivity_$port \
    [expr {$problem ne {} ? $problem : "[llength $cells] flops and [llength $latches] latches to $tail_port"}]
  if {$problem ne {}} {
    continue
  }
  lappend lengths [llength $cells]
  incr latch_count [llength $latches]

  # LOCK-UP LATCHES
  # Latches are listed by the number of flops ahead of them. A change of group or root needs a
  # latch clocked like the launching flop; a head in G1, G0 or H needs one on tck.
  set first_group [lindex $cells 0 2]
  set head_latch [lsearch -inline -index 0 $latches 0]
  result [expr {$first_group eq "G2" || [lindex $head_latch 1] eq "tck"}] head_latch_$port \
    "first flop in $first_group, head latch on [expr {$head_latch eq {} ? "none" : [lindex $head_latch 1]}]"
  set missing {}
  for {set position 1} {$position < [llength $cells]} {incr position} {
    set launch [lindex $cells [expr {$position - 1}] 2]
    set capture [lindex $cells $position 2]
    if {$launch eq $capture} {
      continue
    }
    incr change_count
    set latch [lsearch -inline -index 0 $latches $position]
    if {$latch eq {} || [lindex $latch 1] ne $launch} {
      lappend missing "$launch to $capture at $position"
    }
  }
  result [expr {$missing eq {}}] lockup_$port [expr {$missing eq {} ? "every group change latched" : [join $missing ", "]}]

  # CHAIN END
  set last [plain [[lindex $cells end 0] getName]]
  result [expr {![regexp {u_sync[^.]*\.stage\[0\]} $last]}] chain_end_$port "ends on $last"

  # ORDER ROWS
  set total [expr {$inversions}]
  set position 0
  foreach cell $cells {
    lassign $cell inst into group
    set name [plain [$inst getName]]
    set register [regsub {\$_[A-Z0-9_]+_$} $name {}]
    set flip 0
    if {[dict exists $register_of $name]} {
      lassign [dict get $register_of $name] register polarity
      set flip [expr {$polarity eq "same"}]
    }
    if {[dict exists $spare_register $name]} {
      lassign [dict get $spare_register $name] register polarity
      set flip [expr {$polarity eq "same"}]
      dict set spare_register $name [list $register $polarity $port $position]
    }
    set load [expr {($into + $flip) % 2}]
    set unload [expr {($total - $into + $flip) % 2}]
    lappend rows [join [list $port $position $group $load $unload $name $register] \t]
    incr position
  }
}

# COVERAGE AND BALANCE
set loose 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    incr loose
  }
}
result [expr {$loose == 0}] coverage "$loose of [dict size $scan_flops] scan flops on no chain"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {$longest <= (1.0 + $max_imbalance) * $shortest}] balance \
    "[llength $lengths] chains of $shortest to $longest flops"
}
puts "INFO $latch_count lock-up latches, $change_count group changes"
if {$revision ne ""} {
  set placed {}
  set lost {}
  dict for {spare entry} $spare_register {
    if {[llength $entry] == 4} {
      lassign $entry register polarity port position
      lappend placed "$spare $register chain $port position $position"
    } else {
      lappend lost $spare
    }
  }
  result [expr {$lost eq {}}] spare_registers \
    "[llength $placed] spare flops named by their registers, [llength $lost] on no chain $lost"
  foreach line $placed {
    puts "INFO $line"
  }
}

# CHAIN ORDER FILE
set output [open $::env(CHAIN_ORDER) w]
if {$revision eq ""} {
  puts $output "# Generated by scripts/chain_order.tcl from [file tail $source]. Do not edit."
} else {
  puts $output "# Generated by scripts/chain_order.tcl from [file tail $source] of revision $revision and its spare map. Do not edit."
}
puts $output "# load: register = scan_in bit xor load. unload: register = scan_out bit xor unload."
puts $output "# Group H is the hclk root, which takes the G0 branch in shift."
puts $output "chain\tposition\tgroup\tload\tunload\tinstance\tregister"
foreach row $rows {
  puts $output $row
}
close $output
puts "INFO [llength $rows] cells written to $::env(CHAIN_ORDER)"

puts "chain_order: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
