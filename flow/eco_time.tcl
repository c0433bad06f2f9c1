# DESIGN
# One mode at one corner a session: with both corners loaded, the shift groups' generated clocks
# would take latency from the slow corner into the fast one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not $corner"
}
read_spef -corner $corner $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# MARGINS
# The margins are given in ns and the kit's libraries count in ps.
set hold_margin [expr {1000.0 * $::env(ECO_HOLD_MARGIN)}]
set setup_margin [expr {1000.0 * $::env(ECO_SETUP_MARGIN)}]
set setup_guard [expr {1000.0 * $::env(ECO_SETUP_GUARD)}]

# ENDPOINTS UNDER THE MARGINS
# Setup is listed down to the guard, so that hold repair can leave out an endpoint whose setup
# would not take another delay cell.
proc endpoints {delay limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

set hold [endpoints min $hold_margin]
set setup [endpoints max [expr {max($setup_margin, $setup_guard)}]]

set file [open $::env(ECO_ENDPOINTS) w]
set hold_failing 0
dict for {pin slack} $hold {
  puts $file [format "hold\t%s\t%.2f" $pin $slack]
  incr hold_failing
}
set setup_failing 0
dict for {pin slack} $setup {
  if {$slack < $setup_margin} {
    puts $file [format "setup\t%s\t%.2f" $pin $slack]
    incr setup_failing
  } else {
    puts $file [format "setup_near\t%s\t%.2f" $pin $slack]
  }
}
close $file

# SUMMARY
# The make rule reads this line.
set mode [file rootname [file tail $::env(ECO_SDC)]]
puts [format "ECO slack %s %s setup %.2f hold %.2f ps, %d setup and %d hold endpoints under the margins" \
  $mode $corner [worst_slack -max] [worst_slack -min] $setup_failing $hold_failing]
