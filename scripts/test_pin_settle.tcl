set failures 0
set passes 0
proc result {ok name detail} {
  upvar #0 failures failures passes passes
  if {$ok} {
    incr passes
    puts "PASS $name $detail"
  } else {
    incr failures
    puts "FAIL $name $detail"
  }
}

# DESIGN
# One corner per session, because with several loaded the timer can mix their delays.
if {[llength $::env(CORNERS)] != 1} {
  error "test-pin settling takes one corner per session, not '$::env(CORNERS)'"
}
foreach name {SETTLE_DB SETTLE_SPEF SETTLE_SDC} {
  if {![file exists $::env($name)]} {
    error "no $name $::env($name)"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(SETTLE_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(SETTLE_SPEF)
read_sdc $::env(SETTLE_SDC)
set block [ord::get_db_block]

# LIMIT
# After a change of scan_en or test_mode, tck (for test_mode every clock) stays low for
# SETTLE_QUIET_PS before its next rising edge (specification, section "Scan"). The new value
# must reach every load by then, less the setup of a scan flop's or a clock gate's SE pin and the
# clock uncertainty of tck in the test modes.
set quiet $::env(SETTLE_QUIET_PS)
set setup $::env(SETTLE_SETUP_PS)
set uncertainty $::env(SETTLE_UNCERTAINTY_PS)
set limit [expr {$quiet - $setup - $uncertainty}]
puts "INFO limit $limit ps: quiet time $quiet ps, less $setup ps of setup and $uncertainty ps of uncertainty, at $corner"

# TEST-ENABLE PINS
# Every scan flop and every clock gate has an SE pin, which scan_en or test_mode must reach.
set enable_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ($master) has no SE pin"
    }
    dict set enable_pins "[string map {\\ {}} [$inst getName]]/SE" $master
  }
}
if {[dict size $enable_pins] == 0} {
  error "no scan flop or clock gate found"
}

# Clock-mux pins whose only sources are the two test pins: the select inputs of the root and
# stagger muxes.
set mux_pins {}
foreach cell [get_cells {u_root_*.* u_stagger_*.*}] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set sources {}
    foreach source [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      lappend sources [get_full_name $source]
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] && [llength [lsearch -all -inline -not -regexp $sources {^(scan_en|test_mode)$}]] == 0} {
      dict set mux_pins [get_full_name $pin] $sources
    }
  }
}
if {[dict size $mux_pins] == 0} {
  error "no clock-mux pin is driven by the test pins alone"
}

# Latest arrival at a pin, from the timer's arrival report (rise and fall, each as min:max).
proc latest_arrival {pin} {
  sta::redirect_string_begin
  report_arrival [get_pins $pin]
  set text [sta::redirect_string_end]
  set latest {}
  foreach {- value} [regexp -all -inline {[rf] [-0-9.e]+:([-0-9.e]+)} $text] {
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# One test pin switches while the other is held: scan_en with test_mode high (shift and capture),
# then test_mode with scan_en low (entering and leaving test mode).
set reached {}
foreach {port held value} {scan_en test_mode 1 test_mode scan_en 0} {
  set_case_analysis $value [get_ports $held]
  set paths [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst 0.0
  set worst_pin ""
  set count 0
  set kinds {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    incr count
    set inst [get_cells -of_objects [get_pins -quiet $pin]]
    if {$inst ne ""} {
      dict incr kinds "[get_property $inst ref_name]/[lindex [split $pin /] end]"
    } else {
      dict incr kinds port
    }
    if {[dict exists $enable_pins $pin]} {
      dict set reached $pin $port
    }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin $pin
    }
  }
  dict for {kind number} $kinds {
    puts "INFO $port reaches $number $kind"
  }
  set selects 0
  dict for {pin sources} $mux_pins {
    if {$port ni $sources} {
      continue
    }
    set arrival [latest_arrival $pin]
    if {$arrival eq ""} {
      puts "INFO $pin held constant with $held at $value"
      continue
    }
    incr selects
    puts "INFO select $pin [format %.1f $arrival] ps from $port"
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin $pin
    }
  }
  if {$count == 0} {
    error "no path from $port"
  }
  result [expr {$worst <= $limit}] ${port}_settle_$corner \
    "[format %.1f $worst] ps at $worst_pin, $count endpoints and $selects mux selects, limit $limit ps"
  unset_case_analysis [get_ports $held]
}

set unreached {}
dict for {pin master} $enable_pins {
  if {![dict exists $reached $pin]} {
    lappend unreached $pin
  }
}
set by_scan_en [llength [lsearch -all [dict values $reached] scan_en]]
set by_test_mode [llength [lsearch -all [dict values $reached] test_mode]]
result [expr {[llength $unreached] == 0}] test_enable_pins_$corner \
  "[dict size $enable_pins] SE pins, $by_scan_en from scan_en, $by_test_mode from test_mode, [llength $unreached] from neither [lrange $unreached 0 4]"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
