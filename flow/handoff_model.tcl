# LIBRARIES OF THE CORNER
# One corner a session: with several loaded, the model's fast corner got the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# DESIGN
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The model is written from a copy of the functional constraints without the board drivers, which
# a model writer can count into every arc through the clock port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
puts "worst slack at $corner: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"

# MODEL
write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_MODEL)]] $::env(HANDOFF_MODEL)
