read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# FLIPPED BANK
set flipped 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {!$flipped && [[$inst getMaster] isBlock] && [regexp {g_lane\[1\].*g_bank\[2\]} $name]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "Case: $name turned to [$inst getOrient]"
    set flipped 1
  }
}
if {!$flipped} {
  error "no bank of lane 1 found"
}

# MOVED PIN
set die [$block getDieArea]
set x [expr {double([$die xMin] + [$die xMax]) / 2 / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name evt_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
puts "Case: evt_valid moved to the north edge"

write_def $::env(CASE_OUTPUT)
