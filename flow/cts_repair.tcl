set block [ord::get_db_block]

# TREE NETS
# Walks a root through the buffers of its tree and returns the nets one buffer above the leaves,
# which are the nets that drive register clock pins.
proc leaf_parent_nets {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf_below 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend next $output
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[$load getInst] isBlock] == 0 \
              && [[[$load getInst] getMaster] isSequential]} {
            set leaf_below 1
            break
          }
        }
      }
      if {$leaf_below} {
        lappend taps $net
      }
    }
    set nets $next
  }
  return $taps
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# MACRO CLOCK PINS
# A macro clock pin loads 25 fF, which overloaded the leaf drivers it was first hung on (270 ps
# slew). Each pin gets a buffer of its own beside the macro instead, fed from the tree three levels
# above the registers. Two levels left the banks level with their registers, and a bank must see
# its clock ahead of them for hold at its inputs.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set taps_of_root {}
set index 0
foreach record $::macro_clock_pins {
  lassign $record inst_name pin root_name
  if {![dict exists $taps_of_root $root_name]} {
    set taps [leaf_parent_nets [$block findNet $root_name]]
    foreach step {1 2} {
      set inputs {}
      foreach net $taps {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
              lappend inputs [$input getNet]
            }
          }
        }
      }
      if {[llength $inputs]} {
        set taps [lsort -unique $inputs]
      }
    }
    if {![llength $taps]} {
      error "root $root_name has no tree below it"
    }
    dict set taps_of_root $root_name $taps
  }
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin]
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The buffer starts at the macro's edge, and legalization takes it to the first row past the halo.
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth]}]
  } else {
    set x [$macro_box xMax]
  }

  set best ""
  set best_distance 0
  foreach tap [dict get $taps_of_root $root_name] {
    lassign [driver_location $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s by macro_clkbuf_%d from %s, driver %.1f um away" $inst_name $pin $index \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# TREE BALANCE
# The long branches to the macro buffers slow the nets they hang on (core_clk skew 73 ps at SS),
# so the tree is evened out again with them in place.
estimate_parasitics -placement
source $::env(CLOCK_BALANCE_TCL)

# PORT BUDGETS
# The port delays follow the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# HOLD CELLS
# The platform bars every xp cell, the HB delay cells among them. RVT ones are freed for repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# REPAIR
repair_timing_helper
detailed_placement

# SLEW ON HELD NETS
# Timing repair takes buffers out of nets that case analysis holds, and sign-off still reads slew
# on them: the scan_en tree was left at 405 ps against 320 at SS. The design rules are repaired
# again with the test pins free, and the constraints read once more for the stages that follow.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_check_types -max_slew -violators
repair_design
detailed_placement
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
check_placement -verbose
