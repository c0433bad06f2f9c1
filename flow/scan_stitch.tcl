set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set group_order {G2 G1 G0 H}

# CLOCK GROUP OF EVERY SCAN FLOP
# A clock net is followed back through buffers, inverters and clock gates to one of the four
# root muxes. H is the hclk root, which runs from the G0 branch in shift but is a root of its own.
proc clock_group {net} {
  global group_of_net
  if {[info exists group_of_net($net)]} {
    return $group_of_net($net)
  }
  set group {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_root_(g[012]|h)\.u_mux$} $name -> root]} {
      set group [string toupper $root]
    } elseif {[regexp {^ICG} $master]} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set group [clock_group [[$inst findITerm A] getNet]]
    }
  }
  set group_of_net($net) $group
  return $group
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach group $group_order {
  set members($group) {}
}
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  set group [expr {$clock eq "NULL" ? "" : [clock_group $clock]}]
  if {$group eq ""} {
    error "scan flop [$inst getName] is on no group root"
  }
  lappend members($group) $inst
}

# SYNCHRONIZER PAIRS
# The first stage of a synchronizer is stitched straight into its own second stage, so it never
# ends a chain and its output reaches no other flop.
set stages [dict create]
foreach inst $flops {
  if {[regexp {^(.*u_sync[^.]*\.stage)\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> prefix stage]} {
    dict set stages $prefix $stage $inst
  }
}
set second_stage [dict create]
dict for {prefix stage_cells} $stages {
  if {[dict exists $stage_cells 0] && [dict exists $stage_cells 1]} {
    dict set second_stage [dict get $stage_cells 0] [dict get $stage_cells 1]
  }
}
set followers [dict values $second_stage]

# ORDER BY LOCATION
# Each group is walked along a Hilbert curve over the die, so consecutive cells and every cut
# of the walk stay compact.
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set grid 1024
set sequence {}
foreach group $group_order {
  set keyed {}
  foreach inst $members($group) {
    if {$inst in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($grid - 1, ($x - [$die xMin]) * $grid / $span)}]
    set row [expr {min($grid - 1, ($y - [$die yMin]) * $grid / $span)}]
    lappend keyed [list [hilbert_index $grid $column $row] $inst]
  }
  foreach pair [lsort -integer -index 0 $keyed] {
    set inst [lindex $pair 1]
    lappend sequence $inst
    if {[dict exists $second_stage $inst]} {
      lappend sequence [dict get $second_stage $inst]
    }
  }
}

# CUT INTO CHAINS
# Equal cuts of the whole walk keep the chains within one cell of each other. Only the cuts
# that fall inside the walk of a group make a chain change group.
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  if {$end < $total && [dict exists $second_stage [lindex $sequence [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# PORTS BY POSITION
# Chains and scan ports are both sorted west to east, so no head wire crosses the die.
proc center_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength $insts]}]
}
set chain_keys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_keys [list [center_x [lindex $chains $chain]] $chain]
}
set port_keys {}
for {set port 0} {$port < $chain_count} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  lappend port_keys [list [[$bterm getBBox] xMin] $port]
}
set port_of [dict create]
foreach chain_key [lsort -integer -index 0 $chain_keys] port_key [lsort -integer -index 0 $port_keys] {
  dict set port_of [lindex $chain_key 1] [lindex $port_key 1]
}

# SCAN OUTPUTS FREED
# Synthesis left every scan_out port on the tie-low net that also feeds functional D pins.
for {set port 0} {$port < $chain_count} {incr port} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[$net getName] eq "scan_out\[$port\]"} {
      $net rename scan_tie_low
    }
  }
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc place_between {inst from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tck [$block findNet tck]
set latches 0
set changes 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [dict get $port_of $chain]
  set cells [lindex $chains $chain]
  set first [lindex $cells 0]

  # Head latch on undelayed tck. The ports are timed against tck at the pin and every group
  # root lags it by its mux and tree (G1 and G0 also by the stagger), so without the latch the
  # first flop would take the new scan_in bit in the same edge. Holding it through the high
  # phase costs no setup in a 5 ns shift cycle.
  set head [odb::dbInst_create $block $latch_master "scan_head_latch_$port"]
  [$head findITerm D] connect [[$block findBTerm "scan_in\[$port\]"] getNet]
  [$head findITerm CLK] connect $tck
  set data [odb::dbNet_create $block "scan_head_$port"]
  [$head findITerm Q] connect $data
  place_between $head $first $first
  incr latches

  set previous NULL
  foreach inst $cells {
    if {$previous ne "NULL"} {
      set data [output_net $previous QN]
      set launch [[$previous findITerm CLK] getNet]
      set group [clock_group $launch]
      if {$group ne [clock_group [[$inst findITerm CLK] getNet]]} {
        # Lock-up latch clocked like the launching flop, so the bit leaves on its falling edge.
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch_${port}_$latches"]
        [$latch findITerm D] connect $data
        [$latch findITerm CLK] connect $launch
        set data [odb::dbNet_create $block "scan_lockup_${port}_$latches"]
        [$latch findITerm Q] connect $data
        place_between $latch $previous $inst
        incr latches
        incr changes
      }
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $data
    set previous $inst
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect [output_net $previous QN]
  set out [odb::dbNet_create $block "scan_out\[$port\]"]
  [$buffer findITerm Y] connect $out
  [$block findBTerm "scan_out\[$port\]"] connect $out
  place_between $buffer $previous $previous
  lappend lengths [llength $cells]
}

# SUPPLY OF THE NEW CELLS
# The lock-up latches and port buffers come after the grid's global connection.
global_connect

set summary {}
foreach group $group_order {
  lappend summary "$group [llength $members($group)]"
}
puts "Scan stitch: [llength $flops] flops ([join $summary {, }]), $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches latches,\
  $changes group changes"
