# HOLD CELLS
# The global route step bars DONT_USE_CELLS again before its repair, so the list is expanded
# here without the RVT HB delay cells.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  set name [get_name $cell]
  if {![string match HB*xp67_ASAP7_75t_R $name]} {
    lappend barred $name
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# MACRO PINS ON TRACKS
# A macro stacked about the core centre line can have its M4 pins between M4 tracks, where the
# router finds no access to them. Such a macro is moved up onto the next track, less than one
# pitch, which stays inside its halo and within its supply pins' vias.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_tracks [lrange [[$block findTrackGrid $m4] getGridY] 0 1]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set offset ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[[$pin_shape getTechLayer] getName] ne "M4"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {($m4_pitch - ($centre - $m4_origin) % $m4_pitch) % $m4_pitch}]
    break
  }
  if {$offset ne "" && $offset != 0} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $offset}]
    $inst setPlacementStatus $status
    puts "Macro [$inst getName] moved up [expr {double($offset) / [$block getDbUnitsPerMicron]}] um onto the M4 tracks"
  }
}
