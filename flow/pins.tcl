set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# PORT GROUPS
set west {}
set east {}
set ahb {}
set jtag {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^evt_}                 { lappend west $name }
    {^upd_}                 { lappend east $name }
    {^(h[a-z]+)(\[\d+\])?$} { lappend ahb $name }
    {^(tck|trst_n|tms|tdi|tdo|tdo_en)$} { lappend jtag $name }
    default                 { lappend north $name }
  }
}

# EDGE MACROS
# Event and update pins are kept north of the register files that stand on the west and east
# core edges, whose M4 blockage reaches the edge.
set event_top [$die yMin]
set record_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {[string match *evbuf* [$inst getName]]} {
      set event_top [expr {max($event_top, [[$inst getBBox] yMax])}]
    } else {
      set record_top [expr {max($record_top, [[$inst getBBox] yMax])}]
    }
  }
}
set high [expr {double([$die yMax]) / $dbu - 4}]

# EVENT PINS
set low [expr {double($event_top) / $dbu + 4}]
set_io_pin_constraint -pin_names $west -region left:$low-$high

# UPDATE PINS
set low [expr {double($record_top) / $dbu + 4}]
set_io_pin_constraint -pin_names $east -region right:$low-$high

# NORTH PINS
# AHB above its slave in the west, JTAG above the TAP in the east, the rest between.
set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names $ahb -region top:0-$third
set_io_pin_constraint -pin_names $north -region top:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names $jtag -region top:[expr {2 * $third}]-$die_width

# RELEASED PIN POSITIONS
# The top already holds release 1.0's abstract, so every signal pin goes back to the shape that
# release gave it. Pins placed so are fixed, and the pin placer leaves them where they are.
set signal_pins [lsearch -all -inline -not -exact [concat $west $east $ahb $jtag $north] {}]
set placed 0
set table [open $::env(PIN_TABLE)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] kind name direction use layer x1 y1 x2 y2
  if {$kind ne "pin" || $use in {POWER GROUND}} {
    continue
  }
  if {$name ni $signal_pins} {
    error "pin table names $name, which is not a signal port"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
close $table
if {$placed != [llength $signal_pins]} {
  error "pin table places $placed of [llength $signal_pins] signal pins"
}
puts "Pins: $placed signal pins placed as in [file tail $::env(PIN_TABLE)]"
