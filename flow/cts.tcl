# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own and clock it well ahead of
# its registers. The clock pins are taken off their nets here and joined to the register tree
# of their own root after the tree is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/$pin is open"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off for the tree build"
