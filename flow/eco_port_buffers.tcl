# PORT BUFFERS
# Placement buffers the functional inputs, but scan_in is stitched to the chain-head latches after
# that, so only repair puts a buffer on it, and not on every bit. Each scan input that still
# reaches a cell other than a buffer gets one, placed at the latch it drives.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_dbu [$block getDbUnitsPerMicron]
set port_buffers 0

foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match {BUFx*} [$master getName]] && ![string match {HB*} [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins \
    -location [list [expr {double($x) / $port_dbu}] [expr {double($y) / $port_dbu}]] \
    -buffer_name port_buffer -net_name port_buffer_net
  puts "ECO edit port buffer for [$bterm getName] before [llength $loads] loads"
  incr port_buffers
}
puts "ECO edit $port_buffers port buffers"
