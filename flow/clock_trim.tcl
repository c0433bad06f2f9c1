# DESIGN
# The routed layout with its extracted parasitics at the slow corner alone, where the skew limit
# binds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_DB)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not $corner"
}
read_spef -corner $corner $::env(TRIM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]
source $::env(TRIM_CLOCK_ROOTS)
set block [ord::get_db_block]

# LEAF DRIVERS
# Every register of the core roots, grouped under the cell that drives its clock pin.
set leaf_sinks [dict create]
foreach mux {u_root_g0.u_mux u_root_g1.u_mux u_root_g2.u_mux} {
  lassign [root_sinks [[[$block findInst $mux] findITerm Y] getNet]] registers
  foreach iterm $registers {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend leaf_sinks [$driver getName] [pin_name $iterm]
  }
}

proc flavour_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch {SL L R} $flavour] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $stem[lindex {SL L R} $index]
}

proc extremes {times} {
  set low 1e9
  set high -1e9
  dict for {leaf leaf_times} $times {
    lassign [spread $leaf_times] first last
    if {$first < $low} {
      set low $first
      set early $leaf
    }
    if {$last > $high} {
      set high $last
      set late $leaf
    }
  }
  return [list $low $high $early $late]
}

# TRIM
# The routed tree spreads wider than the estimate it was balanced on. A leaf buffer at either
# end of the spread takes another flavour of its own footprint, so no wire moves and the
# parasitics stay valid. A swap that does not narrow the spread is undone, and the loop ends
# when neither end has a flavour left.
set times [dict create]
dict for {leaf pins} $leaf_sinks {
  dict set times $leaf [arrivals $pins core_clk $corner]
}
lassign [extremes $times] low high
set start_skew [expr {$high - $low}]
set tried [dict create]
set swaps 0
for {set round 0} {$round < $::env(TRIM_SWAPS)} {incr round} {
  lassign [extremes $times] low high early late
  set swapped 0
  foreach {leaf direction} [list $late faster $early slower] {
    if {[dict exists $tried $leaf,$direction]} {
      continue
    }
    dict set tried $leaf,$direction 1
    set inst [$block findInst $leaf]
    set old [[$inst getMaster] getName]
    set new [flavour_step $old $direction]
    if {$new eq "" || ![string match BUF* $old]} {
      continue
    }
    replace_cell [string map {\\ {}} $leaf] $new
    set saved [dict get $times $leaf]
    dict set times $leaf [arrivals [dict get $leaf_sinks $leaf] core_clk $corner]
    lassign [extremes $times] new_low new_high
    if {$new_high - $new_low >= $high - $low - 0.05} {
      replace_cell [string map {\\ {}} $leaf] $old
      dict set times $leaf $saved
      continue
    }
    puts [format "Clock trim: %s %s -> %s, skew %.1f -> %.1f ps" $leaf $old $new [expr {$high - $low}] \
      [expr {$new_high - $new_low}]]
    incr swaps
    set swapped 1
    break
  }
  if {!$swapped} {
    break
  }
}

set all [dict create]
dict for {leaf pins} $leaf_sinks {
  set all [dict merge $all [arrivals $pins core_clk $corner]]
}
lassign [spread $all] first last
puts [format "Clock trim: %d swaps, core_clk skew at %s %.1f -> %.1f ps over %d registers" $swaps $corner \
  $start_skew [expr {$last - $first}] [dict size $all]]

# OUTPUTS
# The swapped cells keep their footprint, so the routing and the SPEF stand as they are.
write_db $::env(TRIM_OUTPUT).odb
write_verilog $::env(TRIM_OUTPUT).v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(TRIM_OUTPUT).def
