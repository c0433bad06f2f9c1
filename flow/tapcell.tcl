set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS AROUND MACROS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Row pieces under 14 um beside a macro get no tap from tapcell, so they are removed and stay empty.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14 * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Tapcell: $removed short rows removed"

# TAPS AND END CAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
