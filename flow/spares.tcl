set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow sources this hook inside a procedure, so the tables that the procedures read are global.
global root_net rows blocked

# PLAN
# Clusters by region, in the order of the data flow. The match stage and the hazard units, where
# the control and the critical paths lie, get the most for their size.
set spare_regions {
  evbuf    {u_evbuf.}                   8
  match    {u_match.}                   30
  hazard0  {g_lane[0].u_lane.u_hazard.} 8
  hazard1  {g_lane[1].u_lane.u_hazard.} 8
  lane0    {g_lane[0].u_lane.}          26
  lane1    {g_lane[1].u_lane.}          26
  solver   {u_solver.}                  18
  trackmgr {u_trackmgr.}                8
  updout   {u_updout.}                  6
  ahb      {u_ahb.}                     10
  mbist    {u_mbist. u_tap.}            4
}

# One cluster, in its order along the row. The library has no two-input mux, so AO22 with a
# spare inverter on the select stands in.
set spare_kinds {
  flop   SDFHx1_ASAP7_75t_R
  tielo  TIELOx1_ASAP7_75t_R
  inv1a  INVx1_ASAP7_75t_R
  inv1b  INVx1_ASAP7_75t_R
  inv4   INVx4_ASAP7_75t_R
  buf2   BUFx2_ASAP7_75t_R
  buf4   BUFx4_ASAP7_75t_R
  nand2a NAND2xp5_ASAP7_75t_R
  nand2b NAND2xp5_ASAP7_75t_R
  nor2a  NOR2xp33_ASAP7_75t_R
  nor2b  NOR2xp33_ASAP7_75t_R
  aoi21  AOI21xp5_ASAP7_75t_R
  oai21  OAI21xp5_ASAP7_75t_R
  xor2   XOR2xp5_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
}

# GROUP ROOTS
# A register's clock is followed back through clock gates to its group's root mux.
set root_net [dict create]
foreach group {g0 g1 g2 h} {
  set mux [$block findInst "u_root_$group.u_mux"]
  if {$mux eq "NULL"} {
    error "no root mux u_root_$group.u_mux"
  }
  dict set root_net [string toupper $group] [[$mux findITerm Y] getNet]
}

proc spare_group {net} {
  global root_net
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    dict for {group root} $root_net {
      if {$root eq $net} {
        return $group
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# REGISTERS BY REGION
# The hazard units lie inside the lanes, so the longer prefix claims a register first.
set registers [dict create]
foreach {region prefixes count} $spare_regions {
  dict set registers $region {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN)} $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set best ""
  set best_length 0
  foreach {region prefixes count} $spare_regions {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && [string length $prefix] > $best_length} {
        set best $region
        set best_length [string length $prefix]
      }
    }
  }
  if {$best ne ""} {
    lassign [$inst getLocation] x y
    dict lappend registers $best [list $x $y [spare_group [[$inst findITerm CLK] getNet]]]
  }
}

# CLUSTER CENTRES
# Lloyd's iterations from registers spread evenly along the sorted list, so each cluster
# sits among the registers that an ECO there would touch.
proc cluster_centres {points count} {
  set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
  set total [llength $sorted]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {($i * $total + $total / 2) / $count}]]
    lappend centres [lrange $point 0 1]
  }
  for {set iteration 0} {$iteration < 12} {incr iteration} {
    set sums {}
    for {set i 0} {$i < $count} {incr i} {
      lappend sums {0 0 0 {}}
    }
    foreach point $points {
      lassign $point x y group
      set nearest 0
      set nearest_distance -1
      set i 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
        incr i
      }
      lassign [lindex $sums $nearest] sum_x sum_y members groups
      lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members] [lappend groups $group]]
    }
    set centres {}
    set result {}
    foreach sum $sums {
      lassign $sum sum_x sum_y members groups
      if {$members == 0} {
        lappend centres [lindex $sorted 0]
        lappend result [list {*}[lrange [lindex $sorted 0] 0 1] {}]
        continue
      }
      set centre [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      lappend centres $centre
      lappend result [list {*}$centre $groups]
    }
  }
  return $result
}

# FREE ROW SEGMENTS
# Fixed cells and macros block their rows. Each placed cluster blocks its own segment too.
set cluster_width 0
foreach {kind master_name} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  dict set spare_master $kind $master
  incr cluster_width [$master getWidth]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      dict lappend blocked $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spot {x y width} {
  global rows blocked
  set best {}
  set best_cost -1
  foreach entry [lsort -integer -index 0 [lmap entry $rows {list [expr {abs([lindex $entry 2] - $y)}] {*}$entry}]] {
    lassign $entry row_distance row x0 y0 x1 y1
    if {$best_cost >= 0 && $row_distance >= $best_cost} {
      break
    }
    set site [[$row getSite] getWidth]
    set intervals [lsort -integer -index 0 [expr {[dict exists $blocked $row] ? [dict get $blocked $row] : {}}]]
    set start $x0
    foreach gap [concat $intervals [list [list $x1 $x1]]] {
      lassign $gap gap_start gap_end
      set low $start
      set high [expr {$gap_start - $width}]
      if {$high >= $low} {
        set want [expr {min(max($x - $width / 2, $low), $high)}]
        set snapped [expr {$x0 + (($want - $x0) / $site) * $site}]
        if {$snapped < $low} {
          incr snapped $site
        }
        if {$snapped <= $high} {
          set cost [expr {$row_distance + abs($snapped + $width / 2 - $x)}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $row $snapped $y0]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $gap_end)}]
    }
  }
  return $best
}

# PLACE AND CONNECT
# The tie cell is named apart from its net, because netlist readers refuse a cell and a net of
# one name. Spares are FIRM from here on, so no later legalization, repair or ECO moves them. Gates and
# ties are dont_touch. Flops stay free of it, because the tree builder stops on a dont_touch
# sink, and take their cluster's ungated group root so that an ECO needs no clock wire.
set scan_enable [$block findNet scan_en]
set created 0
set flops_by_group [dict create]
foreach {region prefixes count} $spare_regions {
  set points [dict get $registers $region]
  if {[llength $points] < $count} {
    error "region $region has [llength $points] registers for $count spare clusters"
  }
  # Each flop takes the group of most registers around it. A group that holds a tenth of the
  # region's registers gets at least two flops, so that a fix on either side of a crossing has one.
  set clusters [cluster_centres $points $count]
  set cluster_groups {}
  set tallies {}
  foreach cluster $clusters {
    set tally [dict create]
    foreach group [lindex $cluster 2] {
      if {$group ne ""} {
        dict incr tally $group
      }
    }
    lappend tallies $tally
    lappend cluster_groups [lindex [lsort -integer -decreasing -stride 2 -index 1 $tally] 0]
  }
  set region_tally [dict create]
  foreach point $points {
    if {[lindex $point 2] ne ""} {
      dict incr region_tally [lindex $point 2]
    }
  }
  dict for {group register_count} $region_tally {
    set wanted [expr {$register_count * 10 >= [llength $points] && $count >= 4 ? 2 : 0}]
    while {[llength [lsearch -all -exact $cluster_groups $group]] < $wanted} {
      set pick -1
      set pick_share -1
      for {set i 0} {$i < $count} {incr i} {
        set current [lindex $cluster_groups $i]
        if {$current eq $group || [llength [lsearch -all -exact $cluster_groups $current]] <= 2} {
          continue
        }
        set tally [lindex $tallies $i]
        set share [expr {[dict exists $tally $group] ? [dict get $tally $group] : 0}]
        if {$share > $pick_share} {
          set pick $i
          set pick_share $share
        }
      }
      if {$pick < 0} {
        break
      }
      lset cluster_groups $pick $group
    }
  }

  set index 0
  foreach cluster $clusters group $cluster_groups {
    lassign $cluster centre_x centre_y
    if {$group eq ""} {
      error "spare cluster $region $index has no clocked register near it"
    }

    set spot [free_spot [expr {int($centre_x)}] [expr {int($centre_y)}] $cluster_width]
    if {$spot eq {}} {
      error "no free row segment for spare cluster $region $index"
    }
    lassign $spot row x y
    set orient [$row getOrient]
    dict lappend blocked $row [list $x [expr {$x + $cluster_width}]]

    set stem "spare_${region}_$index"
    set tie_net [odb::dbNet_create $block "${stem}_tie"]
    foreach {kind master_name} $spare_kinds {
      set master [dict get $spare_master $kind]
      set inst [odb::dbInst_create $block $master "${stem}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr created
      switch $kind {
        tielo {
          [$inst findITerm L] connect $tie_net
          $inst setDoNotTouch 1
        }
        flop {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect [dict get $root_net $group]
          dict incr flops_by_group $group
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    $tie_net setDoNotTouch 1
    incr index
  }
}
global_connect

puts "Spares: $created cells in [expr {$created / ([llength $spare_kinds] / 2)}] clusters,\
  flops by group [lsort -stride 2 $flops_by_group]"
