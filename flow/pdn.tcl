set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP OFFSET
# M7 straps only carry the vias from M6 to M8, one VDD and VSS pair in the middle of each gap
# between the reserved bands. The bands are read back from the floorplan's M7 blockages.
set m7_width 0.544
set m7_spacing 1.0
set band_edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend band_edges [list [$box xMin] [$box xMax]]
  }
}
set band_edges [lsort -integer -index 0 $band_edges]
if {[llength $band_edges] < 2} {
  error "no M7 reservation bands in the floorplan"
}
lassign [lindex $band_edges 0] first_left first_right
set band_pitch [expr {double([lindex $band_edges 1 0] - $first_left) / $dbu}]
set gap [expr {$band_pitch - double($first_right - $first_left) / $dbu}]
set gap_left [expr {double($first_right) / $dbu}]
set m7_offset [expr {$gap_left + ($gap - 2 * $m7_width - $m7_spacing) / 2 - double([$core xMin]) / $dbu}]
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $band_pitch}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset
# M8 and M9 straps are as wide as the deck allows (2 um) less a margin, at the wide-metal spacing
# of 1 um. At 1.6 um every 10 um the block dropped 6.1% on VDD and 8.0% on VSS.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

# Cut pitches keep the via arrays inside the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run east and west on M4 and meet the M5 straps above them.
# A two-port macro draws about 6.6 mW on an 8.4 um width, which two core M5 straps of each net
# fed through single cuts from M6 could not carry (20 mV at a record macro). Its grid adds M5
# straps every 1.08 um. M5 runs north and south, so the M6 tracks over it stay free for the
# event and update wiring that crosses these macros.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
set regfile_masters [lsearch -all -inline $macro_masters fakeregfile*]
set other_masters [lsearch -all -inline -not $macro_masters fakeregfile*]
if {[llength $other_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $other_masters -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}
}
# Register files are stacked with abutting outlines. Their grids take no halo above and below,
# because each grid's halo cuts the neighbour's straps and left the M4 rails within 1 um of a
# shared edge without a via.
if {[llength $regfile_masters]} {
  define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters -halo {1.0 0.0 1.0 0.0}
  add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.24 -pitch 0.72 -offset 0.3
  add_pdn_stripe -grid regfiles -layer M6 -width 0.416 -spacing 0.124 -pitch 1.08 -offset 0.5
  add_pdn_connect -grid regfiles -layers {M4 M5}
  add_pdn_connect -grid regfiles -layers {M5 M6}
  add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
}
