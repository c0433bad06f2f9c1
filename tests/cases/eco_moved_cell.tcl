
# MOVED CELL
# Appended to a good edit: one logic cell moves by a placement site, which the stage must refuse.
foreach moved [[ord::get_db_block] getInsts] {
  if {![$moved isDoNotTouch] && [[$moved getMaster] getType] eq "CORE"} {
    break
  }
}
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
puts "ECO selftest: [$moved getName] moved by one site"
