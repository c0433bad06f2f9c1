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

# PENDING LIST
# A miss that signoff/pending lists under the check's key is reported as listed and does not fail.
set pending {}
if {![file exists $::env(PENDING_FILE)]} {
  error "no pending list $::env(PENDING_FILE)"
}
set file [open $::env(PENDING_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $file
proc judged {ok key name detail} {
  upvar #0 pending pending
  if {!$ok && [lsearch -exact $pending "kinneret_eft:$key"] >= 0} {
    puts "LISTED $name $detail (signoff/pending kinneret_eft:$key)"
    return
  }
  result $ok $name $detail
}

# ROUTER VIOLATIONS
# The detailed router writes one marker block per violation, and an empty report when there are none.
if {![file exists $::env(ROUTE_DRC_REPORT)]} {
  error "no router violation report $::env(ROUTE_DRC_REPORT)"
}
set file [open $::env(ROUTE_DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
judged [expr {$violations == 0}] routing router_violations "$violations in [file tail $::env(ROUTE_DRC_REPORT)]"

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTE_CHECK_SPEF)
}
set block [ord::get_db_block]

# UNROUTED NETS
# Every signal net with a driver and a load must carry wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result [expr {[llength $unrouted] == 0}] unrouted_nets "[llength $unrouted] [lrange $unrouted 0 4]"

# MACROS
# Macros must stand inside the core on the placement grid and overlap nothing.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  if {!$inside || !$placed || $overlap} {
    lappend bad_macros "[$inst getName] (inside $inside, fixed $placed, overlap $overlap)"
  }
}
result [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] macros "[llength $macros] macros, [llength $bad_macros] bad [lrange $bad_macros 0 2]"

# UNCONNECTED SUPPLY
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supply] == 0}] supply_pins "[llength $open_supply] open [lrange $open_supply 0 4]"

# CONSTRAINTS
# Each mode's constraints are read in a run of their own. A constraint that matches nothing is
# reported by the timer as a warning, which the make recipe counts in the log. Of the endpoints
# that the timer calls unconstrained, an input that nothing reads and a pin tied to a constant
# carry no path, and are only listed, as is a pin that a set_max_delay bounds.
set ::clock_tree_built 1
read_sdc $::env(ROUTE_CHECK_SDC)
set_propagated_clock [all_clocks]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      puts "INFO unread input $name"
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
    puts "INFO bounded by a path delay $name"
    continue
  }
  if {$pin ne ""} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "INFO tied to a constant $name"
      continue
    }
  }
  lappend unconstrained $name
}
result [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] in [file tail $::env(ROUTE_CHECK_SDC)] [lrange $unconstrained 0 4]"

# SLACK
foreach corner $::env(CORNERS) {
  set setup [format %.2f [worst_slack -max -corner $corner]]
  set hold [format %.2f [worst_slack -min -corner $corner]]
  judged [expr {$setup >= 0}] slack setup_$corner "worst slack $setup ps"
  judged [expr {$hold >= 0}] slack hold_$corner "worst slack $hold ps"
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
