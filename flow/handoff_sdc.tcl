# LIBRARIES AT SS
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The committed constraints of the mode, with the port budgets placed against this layout's clock
# arrival. The timer writes them back with every reference resolved.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# SLACK
# Recorded for the check, which times the written file in a session of its own.
set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $::env(HANDOFF_SLACK) w]
puts $file "setup\t$setup\nhold\t$hold"
close $file
puts "[file tail $::env(HANDOFF_SDC)]: worst slack at SS with the committed constraints, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
