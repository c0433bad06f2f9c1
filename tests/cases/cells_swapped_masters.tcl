read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT EVERYWHERE AND OVERSIZED HOLD CELLS
# Every cell with an SLVT twin takes it, and every hold cell becomes a BUFx24, so both the SLVT
# share and the hold-buffer area go far over their limits.
set swapped 0
set held 0
set large [$db findMaster BUFx24_ASAP7_75t_SL]
if {$large eq "NULL"} {
  error "no BUFx24_ASAP7_75t_SL master"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    $inst swapMaster $large
    incr held
    continue
  }
  if {[regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Swapped $swapped cells to SLVT and $held hold cells to BUFx24"
write_db $::env(CASE_OUTPUT)
