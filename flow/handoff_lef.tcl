set band_tracks 64
set band_pitch_tracks 192

# DESIGN
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set design [$block getName]

# Coordinates count from the die's lower left corner, which is the macro's origin.
proc um {value origin} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value - $origin) / $dbu}]]
}
proc rect_line {box} {
  upvar #0 die die
  lassign $box x1 y1 x2 y2
  return "      RECT [um $x1 [$die xMin]] [um $y1 [$die yMin]] [um $x2 [$die xMin]] [um $y2 [$die yMin]] ;"
}

# The parts of a box that no hole covers, as rectangles. Horizontal slabs between the holes'
# y edges are cut at the holes' x spans, and equal neighbouring slabs are merged.
proc uncovered {box holes} {
  lassign $box left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      if {$y > $bottom && $y < $top} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y1 [lindex $edges $i]
    set y2 [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hy1 <= $y1 && $hy2 >= $y2 && $hx2 > $left && $hx1 < $right} {
        lappend spans [list [expr {max($hx1, $left)}] [expr {min($hx2, $right)}]]
      }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend free [list $x $right]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $y2
    } else {
      lappend slabs [list $y1 $y2 $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab y1 y2 free
    foreach span $free {
      lappend rects [list [lindex $span 0] $y1 [lindex $span 1] $y2]
    }
  }
  return $rects
}

# RESERVED M7 BANDS
# Bands of 64 tracks every 192 tracks of the block's M7 grid, from its first track, each from half
# a pitch before its first track to half a pitch after its last, clipped to the die.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first $band_pitch_tracks} {
  set last [expr {min($first + $band_tracks - 1, [llength $tracks] - 1)}]
  lappend bands [list [expr {max([$die xMin], [lindex $tracks $first] - $pitch / 2)}] [$die yMin] \
    [expr {min([$die xMax], [lindex $tracks $last] + $pitch / 2)}] [$die yMax]]
}

# PINS
set pin_text {}
set supply_boxes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    set use SIGNAL
  }
  set direction [$bterm getIoType]
  if {$direction eq "FEEDTHRU"} {
    set direction INOUT
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer $rect
      if {$use ne "SIGNAL" && $layer eq "M9"} {
        lappend supply_boxes $rect
      }
    }
  }
  if {![dict size $shapes]} {
    error "port $name has no pin shape in [file tail $::env(HANDOFF_DB)]"
  }
  lappend pin_text "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
  dict for {layer rects} $shapes {
    lappend pin_text "      LAYER $layer ;"
    foreach rect $rects {
      lappend pin_text "  [rect_line $rect]"
    }
  }
  lappend pin_text "    END" "  END $name"
}
if {![llength $supply_boxes]} {
  error "no supply pin on M9 in [file tail $::env(HANDOFF_DB)]"
}

# OBSTRUCTIONS
# M1 to M6 and M8 are the block's own over the whole die. M7 stays open in the reserved bands
# for the top's wiring. M9 is open only over the supply straps, which are the pins that the
# top's bumps land on, and blocked in the gaps between them.
set obstruction_text [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  switch $layer {
    M7 { set rects [uncovered $die_box $bands] }
    M9 { set rects [uncovered $die_box $supply_boxes] }
    default { set rects [list $die_box] }
  }
  lappend obstruction_text "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstruction_text [rect_line $rect]
  }
}
lappend obstruction_text "  END"

# WRITE
set width [um [$die xMax] [$die xMin]]
set height [um [$die yMax] [$die yMin]]
set file [open $::env(HANDOFF_LEF) w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $design"
puts $file "  CLASS BLOCK ;"
puts $file "  FOREIGN $design 0 0 ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  SIZE $width BY $height ;"
puts $file [join $pin_text "\n"]
puts $file [join $obstruction_text "\n"]
puts $file "END $design\n\nEND LIBRARY"
close $file
puts "wrote [file tail $::env(HANDOFF_LEF)]: [llength [$block getBTerms]] pins, [llength $bands] open M7 bands, $width x $height um"
