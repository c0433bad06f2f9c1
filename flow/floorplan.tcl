set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# CLOCK ROOT CELLS
# The stagger delays, stagger muxes and root muxes are kit cells instantiated in the RTL.
# Timing-driven placement removes buffers it does not need for timing, which would take out the
# stagger delay lines, so they are marked untouchable here.
set hand_placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(delay|stagger|root)_[a-z0-9]+\.} $name]} {
    $inst setDoNotTouch 1
    incr hand_placed
  }
}
if {$hand_placed == 0} {
  error "no clock root cells found"
}
puts "Clock root cells kept: $hand_placed"

# MACRO GROUPS
# Banks are found by lane and bank index in their names, the register files by their owner.
# Names are read without the escapes of the flattened hierarchy.
set banks {}
set event_buffer {}
set records {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  switch -glob -- [$master getName] {
    fakeram7_64x256 {
      if {![regexp {g_lane\[(\d+)\].*g_bank\[(\d+)\]} $name -> lane bank]} {
        error "bank $name has no lane and bank index"
      }
      dict set banks $lane $bank $inst
    }
    fakeregfile_128x64 {
      if {[string match *evbuf* $name]} {
        lappend event_buffer $inst
      } else {
        lappend records $inst
      }
    }
    default {
      error "unexpected macro $name"
    }
  }
}
set lanes [lsort -integer [dict keys $banks]]
proc sort_by_name {insts} {
  set pairs [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}
set event_buffer [sort_by_name $event_buffer]
set records [sort_by_name $records]
puts "Floorplan: [llength $lanes] lanes, [llength $event_buffer] event buffer and [llength $records] record macros"

# PIN EDGE OF EACH MACRO
# Orientation that turns the signal pins to the east, read from the pin shapes of the master.
proc east_facing_orient {master} {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  if {$sum / $count < [$master getWidth] / 2} {
    return MY
  }
  return R0
}

# LOGIC SHARE OF EACH STRIP
# Channel widths follow the cell area that each strip holds. Only registers and clock gates keep
# their unit's name in the flat netlist, so the shares are shares of register area.
set strip_patterns [list west {^u_(evbuf|match)\.} east {^u_(solver|trackmgr|updout)\.}]
foreach lane $lanes {
  lappend strip_patterns lane$lane "^g_lane\\\[$lane\\\]\\."
}
set strip_area [dict create]
foreach {strip pattern} $strip_patterns {
  dict set strip_area $strip 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {strip pattern} $strip_patterns {
    if {[regexp $pattern $name]} {
      dict set strip_area $strip [expr {[dict get $strip_area $strip] + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
set total_area 0.0
dict for {strip area} $strip_area {
  set total_area [expr {$total_area + $area}]
}

# COLUMN WIDTHS
# Each lane has two columns of two banks with its channel between them. Lanes stand back to back.
set bank_master [[dict get $banks [lindex $lanes 0] 0] getMaster]
set file_master [[lindex $records 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set file_width [$file_master getWidth]
set file_height [$file_master getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

set column_banks 2
set free_width [expr {$core_width - 2 * $file_width - 2 * [llength $lanes] * $bank_width}]
if {$column_banks * $bank_height > $core_height} {
  error "bank column is taller than the core"
}
if {[llength $records] * $file_height > $core_height} {
  error "record stack is taller than the core"
}
set strip_width [dict create]
dict for {strip area} $strip_area {
  if {$total_area > 0} {
    set share [expr {$area / $total_area}]
  } else {
    set share [expr {1.0 / [dict size $strip_area]}]
  }
  dict set strip_width $strip [expr {int($free_width * $share)}]
  puts [format "Floorplan: %-6s %5.1f%% of the strip logic, %6.1f um wide" $strip [expr {100 * $share}] \
    [expr {$free_width * $share / $dbu}]]
}

# A channel must keep rows of at least 14 um between the halos, or tapcell leaves it empty.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set min_channel [expr {14 * $dbu + 2 * $halo_x}]
foreach lane $lanes {
  set width [dict get $strip_width lane$lane]
  set area [dict get $strip_area lane$lane]
  if {$width < $min_channel} {
    error "lane $lane channel of [expr {double($width) / $dbu}] um leaves no row"
  }
  puts [format "Floorplan: lane %d channel %.1f um2 beside the banks for %.0f um2 of lane registers" $lane \
    [expr {double($width - 2 * $halo_x) * $column_banks * $bank_height / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]
}

# Macro x positions are rounded up to the site grid, so the rows beside them start clean and
# back-to-back columns never overlap.
set site_width [[lindex [$block getRows] 0] getSpacing]
proc snap {value step origin} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# EVENT BUFFER
# West edge, stacked about the core centre line, pins facing the match stage.
set x [$core xMin]
set stack_height [expr {[llength $event_buffer] * $file_height}]
set y [expr {[$core yMin] + ($core_height - $stack_height) / 2}]
set orient [east_facing_orient $file_master]
foreach inst $event_buffer {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr y $file_height
}
set x [expr {$x + $file_width + [dict get $strip_width west]}]

# LANE BANKS
# The lower half of a lane's banks by index forms its west column and faces east, the upper
# half its east column facing west. Both columns stand on the south core edge.
set pins_east [east_facing_orient $bank_master]
set pins_west [expr {$pins_east eq "MY" ? "R0" : "MY"}]
foreach lane $lanes {
  set indices [lsort -integer [dict keys [dict get $banks $lane]]]
  if {[llength $indices] != 2 * $column_banks} {
    error "lane $lane has [llength $indices] banks"
  }
  set columns [list \
    [lrange $indices 0 [expr {$column_banks - 1}]] $pins_east [dict get $strip_width lane$lane] \
    [lrange $indices $column_banks end] $pins_west 0]
  # Abutted banks left the router no room at the column seams and at the pins at the foot of
  # each upper bank (31 violations), so columns keep 0.5 um apart and stacked banks 1.08 um.
  foreach {column orient gap} $columns {
    set x [snap $x $site_width [$core xMin]]
    set y [$core yMin]
    foreach bank $column {
      set inst [dict get $banks $lane $bank]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr y [expr {$bank_height + round(1.08 * $dbu)}]
    }
    set x [expr {$x + $bank_width + max($gap, round(0.5 * $dbu))}]
  }
}

# TRACK RECORDS
# The east strip takes what the site grid left over, and must still hold rows.
set x_east [expr {[$core xMax] - $file_width}]
if {$x_east - $x < $min_channel} {
  error "macro columns overrun the core"
}
puts [format "Floorplan: east strip %.1f um wide" [expr {double($x_east - $x) / $dbu}]]

# Stacked from the south-east core corner with pins facing west, since the solver logic is
# drawn west towards the lanes that feed it.
set x $x_east
set y [$core yMin]
set orient [expr {[east_facing_orient $file_master] eq "MY" ? "R0" : "MY"}]
foreach inst $records {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr y $file_height
}

# M7 RESERVATION
# Bands of 64 tracks every 192 tracks from the first M7 track, over the whole die.
set m7 [[$db getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set bands 0
for {set first 0} {$first < [llength $tracks]} {incr first 192} {
  set last [expr {min($first + 63, [llength $tracks] - 1)}]
  set left [expr {max([$die xMin], [lindex $tracks $first] - $pitch / 2)}]
  set right [expr {min([$die xMax], [lindex $tracks $last] + $pitch / 2)}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
  incr bands
}
puts "Floorplan: $bands M7 reservation bands"
