# LIMITS
set skew_limit 60.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set stagger_limit 200.0

set failures 0
set passes 0
proc result {ok name detail} {
  upvar #0 failures failures passes passes
  if {$ok} {
    incr passes
    puts "PASS $name $detail"
  } else {
    incr failures
    puts "FAIL $name $detail"
  }
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set corners $::env(CORNERS)
if {[info exists ::env(CLOCK_CHECK_SPEF)] && [file exists $::env(CLOCK_CHECK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_CHECK_SPEF)
  }
} else {
  puts "No SPEF given, so wires are estimated from placement"
  estimate_parasitics -placement
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_roots.tcl]

# The self-test moves one gate's clock input onto another net, which the gate check must catch.
if {[info exists ::env(CLOCK_CHECK_MOVE_GATE)]} {
  lassign $::env(CLOCK_CHECK_MOVE_GATE) gate_name target_net
  set clock_input [[$block findInst $gate_name] findITerm CLK]
  $clock_input disconnect
  $clock_input connect [$block findNet $target_net]
}

set roots {}
set gate_roots {}
foreach {group mux} {g0 u_root_g0.u_mux g1 u_root_g1.u_mux g2 u_root_g2.u_mux h u_root_h.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no root mux $mux"
  }
  lassign [root_sinks [[$inst findITerm Y] getNet]] registers macros gates
  dict set roots $group registers [lmap iterm $registers {pin_name $iterm}]
  dict set roots $group macros $macros
  foreach gate $gates {
    dict lappend gate_roots $gate $group
  }
  puts [format "Root %-2s %s: %d registers, %d clock gates, %d macro clock pins" $group \
    [[[$inst findITerm Y] getNet] getName] [llength $registers] [llength $gates] [llength $macros]]
}

# CLOCK GATES
# Every gate hangs below exactly one root, and every register behind it was reached from there,
# so a gate drives one shift group. A gate that lies on no root's tree, or on two, fails.
set gate_count 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set name [$inst getName]
  set groups [expr {[dict exists $gate_roots $name] ? [dict get $gate_roots $name] : {}}]
  if {[llength $groups] != 1} {
    lappend misplaced "$name ([llength $groups] roots)"
  }
}
result [expr {![llength $misplaced]}] clock_gates_one_root \
  "$gate_count gates, [expr {$gate_count - [llength $misplaced]}] below exactly one root[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# FUNCTIONAL MODE
read_sdc $::env(CLOCK_CHECK_FUNC_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  set core_times {}
  foreach {group clock} {g0 core_clk g1 core_clk g2 core_clk h hclk} {
    set pins [dict get $roots $group registers]
    set times [arrivals $pins $clock $corner]
    if {[dict size $times] != [llength $pins]} {
      result 0 skew_func_${group}_$corner "[dict size $times] of [llength $pins] registers have a $clock arrival"
      continue
    }
    lassign [spread $times] early late
    set skew [expr {$late - $early}]
    result [expr {$skew <= $skew_limit}] skew_func_${group}_$corner \
      [format "%.1f ps (arrivals %.1f to %.1f, %d registers, limit %.0f)" $skew $early $late [dict size $times] $skew_limit]
    set ordered [lsort -real -stride 2 -index 1 $times]
    puts "INFO earliest_${group}_$corner [lrange $ordered 0 5]"
    puts "INFO latest_${group}_$corner [lrange $ordered end-5 end]"
    if {$clock eq "core_clk"} {
      set core_times [dict merge $core_times $times]
    }
  }
  lassign [spread $core_times] early late
  set skew [expr {$late - $early}]
  result [expr {$skew <= $skew_limit}] skew_func_core_clk_$corner \
    [format "%.1f ps (arrivals %.1f to %.1f, %d registers, limit %.0f)" $skew $early $late [dict size $core_times] $skew_limit]
}

# BANK CLOCKS
# Each macro's clock must reach it no later than the earliest register that drives its enables
# and address at the fast corner, so that its inputs keep their hold. The registers are found by
# walking back from those pins through logic.
proc driving_registers {iterm} {
  set found {}
  set seen {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set next {}
    foreach input $pending {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin ne "NULL"} {
            lappend found [pin_name $clock_pin]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend next $other
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

set fast [lindex $corners end]
foreach group {g0 g1 g2} {
  foreach clock_iterm [dict get $roots $group macros] {
    set inst [$clock_iterm getInst]
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^(ce_in|we_in|addr_in|ren_in|raddr_in|wen_in|waddr_in)} [[$iterm getMTerm] getName]]} {
        lappend registers {*}[driving_registers $iterm]
      }
    }
    set registers [lsort -unique $registers]
    set macro_time [dict get [arrivals [list [pin_name $clock_iterm]] core_clk $fast] [pin_name $clock_iterm]]
    set register_times [arrivals $registers core_clk $fast]
    if {![dict size $register_times]} {
      result 0 bank_clock_[pin_name $clock_iterm] "no driving register found"
      continue
    }
    lassign [spread $register_times] early late
    result [expr {$macro_time <= $early}] bank_clock_[pin_name $clock_iterm] \
      [format "%.1f ps at %s, earliest of %d driving registers %.1f ps (lead %.1f)" $macro_time $fast \
        [dict size $register_times] $early [expr {$early - $macro_time}]]
  }
}

# SHIFT MODE
# The shift constraints go on top of the functional ones. Their case analysis wins, so every
# root passes tck and core_clk reaches no register.
read_sdc $::env(CLOCK_CHECK_SHIFT_SDC)
set_propagated_clock [all_clocks]

# Each group's registers are clocked by the generated shift clock at its root, whose arrival
# includes the way from tck. The hclk root runs from G0's branch in shift, so its registers
# count in G0.
set shift_groups [list \
  g2 shift_clk2 [dict get $roots g2 registers] \
  g1 shift_clk1 [dict get $roots g1 registers] \
  g0 shift_clk0 [concat [dict get $roots g0 registers] [dict get $roots h registers]]]
foreach corner $corners {
  set bounds {}
  foreach {group clock pins} $shift_groups {
    set times [arrivals $pins $clock $corner]
    if {[dict size $times] != [llength $pins]} {
      result 0 shift_${group}_$corner "[dict size $times] of [llength $pins] registers have a $clock arrival"
      continue
    }
    lassign [spread $times] early late
    dict set bounds $group [list $early $late]
    set skew [expr {$late - $early}]
    result [expr {$skew <= $skew_limit}] skew_shift_${group}_$corner \
      [format "%.1f ps (arrivals %.1f to %.1f, %d registers, limit %.0f)" $skew $early $late [dict size $times] $skew_limit]
  }
  foreach {first second} {g2 g1 g1 g0} {
    if {![dict exists $bounds $first] || ![dict exists $bounds $second]} {
      continue
    }
    set stagger [expr {[lindex [dict get $bounds $second] 0] - [lindex [dict get $bounds $first] 1]}]
    result [expr {$stagger >= $stagger_limit}] stagger_${first}_${second}_$corner \
      [format "%.1f ps from the last %s register to the first %s register (limit %.0f)" $stagger $first $second $stagger_limit]
  }
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
