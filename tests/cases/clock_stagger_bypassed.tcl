read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# BYPASSED STAGGER DELAY
# G1's stagger mux takes tck straight in place of the delayed copy, so G1 fires with G2.
set mux [$block findInst u_stagger_g1.u_mux]
if {$mux eq "NULL"} {
  error "no stagger mux for G1"
}
set delayed_input [$mux findITerm A1]
set tck [$block findNet tck]
puts "Bypassing [[$delayed_input getNet] getName] at u_stagger_g1.u_mux/A1 with tck"
$mux setDoNotTouch 0
$delayed_input disconnect
$delayed_input connect $tck

write_db $::env(CASE_OUTPUT)
