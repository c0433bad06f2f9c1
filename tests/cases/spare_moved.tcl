source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# BAD CASE
# One spare shifted by a site, another removed.
set moved [$block findInst spare_match_0_nand2a]
set removed [$block findInst spare_hazard0_0_xor2]
if {$moved eq "NULL" || $removed eq "NULL"} {
  error "the spares of the bad case are not in the design"
}
$moved setDoNotTouch 0
$removed setDoNotTouch 0
[$block findNet spare_hazard0_0_tie] setDoNotTouch 0
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
$moved setPlacementStatus FIRM
$moved setDoNotTouch 1
odb::dbInst_destroy $removed
write_db $::env(CASE_OUTPUT)
