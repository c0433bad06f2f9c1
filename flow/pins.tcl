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
