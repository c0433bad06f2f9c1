# TARGETS
# Release 1.0 sized the outline at 62% utilization. Later releases keep that outline, which the
# top already holds, so the die is checked against it and utilization is only reported.
set released_die {0.0 0.0 271.879 182.595}
set target_aspect 1.5
set aspect_tolerance 0.05
set min_halo_um 2.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set band_tracks 64
set band_pitch_tracks 192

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
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF_CHECKED)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# FLOW SETTINGS
result [expr {$::env(MAX_ROUTING_LAYER) eq [lindex $signal_layers end]}] flow_top_layer "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
result [expr {[lsearch -exact $signal_layers $::env(MIN_ROUTING_LAYER)] >= 0}] flow_bottom_layer "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
result [expr {min($halo_x, $halo_y) >= $min_halo_um}] flow_halo "MACRO_ROWS_HALO $halo_x x $halo_y um"

# OUTLINE
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline \
  [format "die %.1f x %.1f um, %.3f to 1" $die_width $die_height $aspect]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set die_offset [tcl::mathfunc::max {*}[lmap now $die_box released $released_die {expr {abs($now - $released)}}]]
result [expr {$die_offset < 0.001}] outline_released \
  [format "die (%.3f %.3f) to (%.3f %.3f) um against release 1.0's (%.3f %.3f) to (%.3f %.3f)" {*}$die_box {*}$released_die]

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
puts [format "INFO placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of a %.0f um2 core" \
  [llength $cells] $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]

# UTILIZATION AT THE FLOORPLAN
# The floorplan DEF is read as text. Taps do not count, and a scan flop counts at the size of
# the flop that it replaced, so the figure is the synthesized one that sized the core.
set floorplan_area 0.0
set floorplan_delays 0
set floorplan_file [open $::env(FLOORPLAN_DEF_CHECKED)]
set in_components 0
while {[gets $floorplan_file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    regsub {^SDFH(x\d+)_} $master_name {DFFHQN\1_} master_name
    if {[regexp {^\s*-\s+\\?u_delay_g} $line]} {
      incr floorplan_delays
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $floorplan_file
set utilization [expr {100 * $floorplan_area / $core_area}]
puts [format "INFO utilization %.1f%% at the floorplan, cells and macros over the core" $utilization]

# STAGGER DELAYS
# The shift stagger delay lines must reach the placed design whole.
set placed_delays 0
foreach inst [$block getInsts] {
  if {[string match {u_delay_g*} [string map {\\ {}} [$inst getName]]]} {
    incr placed_delays
  }
}
result [expr {$floorplan_delays > 0 && $placed_delays == $floorplan_delays}] stagger_cells \
  "$placed_delays of $floorplan_delays stagger delay cells placed"

# KEEP-OUTS
# No cell may touch a macro's halo, and macros may abut but not overlap.
set halo_dbu_x [expr {round($halo_x * $dbu)}]
set halo_dbu_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu_x}] [expr {[$box yMin] - $halo_dbu_y}] \
    [expr {[$box xMax] + $halo_dbu_x}] [expr {[$box yMax] + $halo_dbu_y}] [plain [$macro getName]]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2 macro_name
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      if {$intruders < 5} {
        puts "INFO [plain [$inst getName]] inside the halo of $macro_name"
      }
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keepout "$intruders cells inside macro halos"
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [$a getName] < [$b getName]} {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_a xMax] > [$box_b xMin] &&
          [$box_a yMin] < [$box_b yMax] && [$box_a yMax] > [$box_b yMin]} {
        incr overlaps
        puts "INFO [plain [$a getName]] overlaps [plain [$b getName]]"
      }
    }
  }
}
result [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping macro pairs"

# PIN SIDES
proc pin_side {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side {}
  set nearest {}
  foreach {name distance} $distances {
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}
set wrong_pins 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  switch -glob -- $name {
    evt_*   { set expected west }
    upd_*   { set expected east }
    default { set expected north }
  }
  if {[llength [$bterm getBPins]] == 0} {
    result 0 pin_side "$name is not placed"
    incr wrong_pins
    continue
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    result 0 pin_side "$name on the $side edge, expected $expected"
    incr wrong_pins
  }
}
result [expr {$wrong_pins == 0}] pin_sides "$signal_ports ports, $wrong_pins on a wrong edge"

# MACRO ORIENTATION
# The signal pins of each macro must face the logic that owns it: a lane's banks face its
# channel, the event buffer faces the match stage and the records face the solver.
proc pins_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  if {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0} {
    return west
  }
  return east
}
proc logic_centre {pattern} {
  upvar #0 cells cells
  set sum 0.0
  set count 0
  foreach inst $cells {
    if {[regexp $pattern [plain [$inst getName]]]} {
      set box [$inst getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$sum / $count}]
}

set banks {}
set event_buffer {}
set records {}
foreach macro $macros {
  set name [plain [$macro getName]]
  if {[regexp {g_lane\[(\d+)\].*g_bank\[(\d+)\]} $name -> lane bank]} {
    dict set banks $lane $bank $macro
  } elseif {[string match *evbuf* $name]} {
    lappend event_buffer $macro
  } else {
    lappend records $macro
  }
}

# A lane's banks face the middle of the lane, where its channel lies between the two columns.
set lane_middle {}
foreach lane [dict keys $banks] {
  set west_edge {}
  set east_edge {}
  dict for {bank macro} [dict get $banks $lane] {
    set box [$macro getBBox]
    if {$west_edge eq {} || [$box xMin] < $west_edge} {
      set west_edge [$box xMin]
    }
    if {$east_edge eq {} || [$box xMax] > $east_edge} {
      set east_edge [$box xMax]
    }
  }
  dict set lane_middle $lane [expr {($west_edge + $east_edge) / 2.0}]
}
dict for {lane column} $banks {
  dict for {bank macro} $column {
    set box [$macro getBBox]
    set middle [dict get $lane_middle $lane]
    set expected [expr {$middle > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    set side [pins_side $macro]
    result [expr {$side eq $expected}] orientation \
      "[plain [$macro getName]] [$macro getOrient], pins $side, lane $lane channel $expected"
  }
}

set owners {}
foreach macro $event_buffer {
  lappend owners $macro {^u_(evbuf|match)\.}
}
foreach macro $records {
  lappend owners $macro {^u_solver\.}
}
set centres {}
foreach {macro pattern} $owners {
  if {![dict exists $centres $pattern]} {
    dict set centres $pattern [logic_centre $pattern]
  }
  set centre [dict get $centres $pattern]
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  if {$centre eq {}} {
    result 0 orientation "$name has no owning logic matching $pattern"
    continue
  }
  set expected [expr {$centre > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  set side [pins_side $macro]
  result [expr {$side eq $expected}] orientation "$name [$macro getOrient], pins $side, owner logic $expected"
}

# BANK COLUMNS
# Each lane has two columns of two banks, every column standing on the south core edge with its
# upper bank at most 2 um above the lower one (the routing gap), and the lane's channel between
# them. Lanes run west to east.
set previous_x {}
foreach lane [lsort -integer [dict keys $banks]] {
  set columns {}
  dict for {bank macro} [dict get $banks $lane] {
    set box [$macro getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
  }
  set column_x [lsort -integer [dict keys $columns]]
  set stacked [expr {[llength $column_x] == 2}]
  foreach x $column_x {
    set spans [lsort -integer -index 0 [dict get $columns $x]]
    set y [$core yMin]
    if {[llength $spans] != 2} {
      set stacked 0
    }
    set gap_limit 0
    foreach span $spans {
      if {[lindex $span 0] < $y || [lindex $span 0] > $y + $gap_limit} {
        set stacked 0
      }
      set y [lindex $span 1]
      set gap_limit [expr {2 * $dbu}]
    }
  }
  set columns_um [join [lmap x $column_x {format %.2f [um $x]}] " and "]
  result $stacked bank_columns "lane $lane: columns at x $columns_um um, two banks each from the south edge"

  # Only registers keep the lane's name after synthesis, so their spread is shown and not judged.
  set span_west [lindex $column_x 0]
  set span_east [expr {[lindex $column_x end] + [[[lindex [dict values [dict get $banks $lane]] 0] getMaster] getWidth]}]
  set inside 0
  set named 0
  foreach inst $cells {
    if {[regexp "^g_lane\\\[$lane\\\]\\." [plain [$inst getName]]]} {
      incr named
      set box [$inst getBBox]
      if {[$box xMin] >= $span_west && [$box xMax] <= $span_east} {
        incr inside
      }
    }
  }
  if {$named} {
    puts [format "INFO lane %d: %d of %d named cells (%.0f%%) between x %.1f and %.1f um" $lane $inside $named \
      [expr {100.0 * $inside / $named}] [um $span_west] [um $span_east]]
  }

  if {$previous_x ne {}} {
    result [expr {[lindex $column_x 0] > $previous_x}] lane_order "lane $lane east of lane [expr {$lane - 1}]"
  }
  set previous_x [lindex $column_x end]
}
foreach macro $event_buffer {
  result [expr {[[$macro getBBox] xMin] == [$core xMin]}] event_buffer_edge "[plain [$macro getName]] at the west core edge"
}
foreach macro $records {
  result [expr {[[$macro getBBox] xMax] == [$core xMax]}] record_strip "[plain [$macro getName]] at the east core edge"
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 hold only supply wires.
set layer_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch -exact $signal_layers [[$box getTechLayer] getName]] < 0} {
        puts "INFO port [$bterm getName] on [[$box getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
set mesh_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$supply && $layer ni $mesh_layers} {
        lappend mesh_layers $layer
      }
      if {!$supply && [lsearch -exact $signal_layers $layer] < 0} {
        puts "INFO signal net [$net getName] has a special wire on $layer"
        incr layer_faults
      }
    }
  }
}
set missing_mesh [lmap layer $power_layers {expr {$layer in $mesh_layers ? [continue] : $layer}}]
result [expr {[llength $missing_mesh] == 0}] power_mesh "supply wires on [lsort $mesh_layers]"
result [expr {$layer_faults == 0}] routing_layers "$layer_faults signal shapes outside [lindex $signal_layers 0] to [lindex $signal_layers end]"

# M7 RESERVATION
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set expected_bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $band_pitch_tracks} {
  set last [expr {min($first + $band_tracks - 1, [llength $tracks] - 1)}]
  lappend expected_bands [list [expr {max([$die xMin], [lindex $tracks $first] - $pitch / 2)}] \
    [expr {min([$die xMax], [lindex $tracks $last] + $pitch / 2)}]]
}
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blockages [list [$box xMin] [$box xMax]]
  }
}
set missing 0
foreach band $expected_bands {
  set covered 0
  foreach blockage $blockages {
    if {[lindex $blockage 0] <= [lindex $band 0] && [lindex $blockage 1] >= [lindex $band 1]} {
      set covered 1
    }
  }
  if {!$covered} {
    puts "INFO band [format "%.3f to %.3f" [um [lindex $band 0]] [um [lindex $band 1]]] um has no M7 blockage"
    incr missing
  }
}
result [expr {$missing == 0}] m7_blockages "[llength $expected_bands] bands of $band_tracks tracks every $band_pitch_tracks, $missing without a blockage"

proc in_band {x1 x2} {
  upvar #0 expected_bands expected_bands
  foreach band $expected_bands {
    if {$x1 < [lindex $band 1] && $x2 > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}
set intrusions 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set on_m7 0
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set on_m7 [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
      } else {
        set on_m7 [expr {[[$sbox getTechLayer] getName] eq "M7"}]
      }
      if {$on_m7 && [in_band [$sbox xMin] [$sbox xMax]]} {
        if {$intrusions < 5} {
          puts "INFO [$net getName] has M7 at [format "%.3f %.3f" [um [$sbox xMin]] [um [$sbox yMin]]] um inside a band"
        }
        incr intrusions
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box xMax]]} {
        puts "INFO port [$bterm getName] on M7 inside a band"
        incr intrusions
      }
    }
  }
}
result [expr {$intrusions == 0}] m7_bands_clear "$intrusions shapes of ours on M7 inside the bands"

# SCAN
# Every functional flop outside the TAP is a scan flop with its clock connected and its
# enable on the scan_en port, directly or through buffers and pairs of inverters.
# Returns the number of inversions from scan_en to the net, or -1 if the net is not on its tree.
proc scan_enable_inversions {net} {
  upvar #0 enable_nets enable_nets
  if {[dict exists $enable_nets $net]} {
    return [dict get $enable_nets $net]
  }
  set inversions -1
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set inversions 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$inversions < 0 && [$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set upstream [scan_enable_inversions [$input getNet]]
        if {$upstream >= 0} {
          set inversions [expr {$upstream + [string match INV* $master_name]}]
        }
      }
    }
  }
  dict set enable_nets $net $inversions
  return $inversions
}
set enable_nets [dict create]
set plain_flops 0
set scan_flops 0
set loose_enables 0
set loose_clocks 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name] && ![string match u_tap.* [plain [$inst getName]]]} {
    incr plain_flops
  } elseif {[string match SDFH* $master_name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [scan_enable_inversions $enable] < 0 || [scan_enable_inversions $enable] % 2} {
      incr loose_enables
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      incr loose_clocks
    }
  }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain_flops functional flops left"
result [expr {$loose_enables == 0}] scan_enable "$loose_enables scan flops with SE off the scan_en tree"
result [expr {$loose_clocks == 0}] scan_clock "$loose_clocks scan flops without a clock"
puts "INFO the scan chains are judged by the chain-order check"

# SUPPLY
# Every supply pin of every instance, macros and taps included, must sit on a supply net of
# its own kind.
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose_supplies
    }
  }
}
result [expr {$loose_supplies == 0}] supply "$loose_supplies supply pins off their supply net"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
