# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not '$corner'"
}
set step $::env(SKEW_STEP)
if {$::env(SKEW_PARASITICS) ni {placement global_route} && ![file exists $::env(SKEW_PARASITICS)]} {
  error "no parasitics $::env(SKEW_PARASITICS)"
}
read_db $::env(SKEW_DB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] clock_roots.tcl]
set block [ord::get_db_block]

# PARASITICS
switch -- $::env(SKEW_PARASITICS) {
  placement {
    # The tree hook prices clock wires on this layer, so the tree is judged as it was built. With
    # extraction rules the estimate foretells extraction instead.
    if {[info exists ::env(SKEW_EXTRACTION_RULES)] && $::env(SKEW_EXTRACTION_RULES) ne ""} {
      set_extraction_rules_file -flow $::env(SKEW_EXTRACTION_RULES)
    } elseif {$::env(SKEW_CLOCK_WIRE_LAYER) ne ""} {
      set_wire_rc -clock -layer $::env(SKEW_CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
  }
  global_route {
    if {[info exists ::env(SKEW_EXTRACTION_RULES)] && $::env(SKEW_EXTRACTION_RULES) ne ""} {
      set_extraction_rules_file -flow $::env(SKEW_EXTRACTION_RULES)
    }
    if {![grt::have_routes]} {
      error "$::env(SKEW_DB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner $corner $::env(SKEW_PARASITICS)
  }
}

read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# TREE PATH
# From a register clock pin up to its root mux: each cell on the way with its place, the arrival
# at its clock input and output, and how far its output net runs to the next pin.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {name clock corner} {
  set times [arrivals [list $name] $clock $corner]
  return [expr {[dict exists $times $name] ? [format %.1f [dict get $times $name]] : "-"}]
}

proc tree_path {sink clock corner} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set stages {}
  set load $sink
  while {1} {
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lassign [pin_center $driver] driver_x driver_y
    lassign [pin_center $load] load_x load_y
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    lassign [$inst getLocation] x y
    lappend stages [list [string map {\\ {}} [$inst getName]] $master \
      [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
      [expr {$input eq "" ? "-" : [pin_arrival [pin_name $input] $clock $corner]}] \
      [pin_arrival [pin_name $driver] $clock $corner] \
      [format %.1f [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]]]
    if {[string match u_root_*.u_mux [$inst getName]] || $input eq ""} {
      break
    }
    set load $input
  }
  return [lreverse $stages]
}

# TREE CELLS
# Every buffer and gate below a root with its parent, place, fanout, the half perimeter of its output
# net and the arrivals at its clock input and output, so that steps can be compared edge by edge.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  return -
}

proc net_span {net} {
  global block
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  return [format %.1f [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

proc tree_cells {channel group net clock corner} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set parent [net_driver $net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [$inst findITerm Y]
        } else {
          continue
        }
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        puts $channel [join [list $group [string map {\\ {}} [$inst getName]] $master $parent \
          [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] \
          [expr {[llength [$output_net getITerms]] - 1}] [net_span $output_net] \
          [pin_arrival [pin_name $iterm] $clock $corner] [pin_arrival [pin_name $output] $clock $corner]] \t]
        lappend next $output_net
      }
    }
    set nets $next
  }
}

# ROOTS
set output [open $::env(SKEW_OUTPUT).new w]
set tree_file [open $::env(SKEW_OUTPUT).tree.new w]
set arrival_file [open $::env(SKEW_OUTPUT).arrivals.new w]
set core_times {}
set core_sinks {}
foreach {group mux clock} {g0 u_root_g0.u_mux core_clk g1 u_root_g1.u_mux core_clk g2 u_root_g2.u_mux core_clk h u_root_h.u_mux hclk} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no root mux $mux"
  }
  lassign [root_sinks [[$inst findITerm Y] getNet]] registers macros gates
  if {![llength $registers]} {
    error "root $group reaches no register"
  }
  set names [lmap iterm $registers {pin_name $iterm}]
  set times [arrivals $names $clock $corner]
  if {[dict size $times] != [llength $names]} {
    error "root $group: [dict size $times] of [llength $names] registers have a $clock arrival"
  }
  foreach iterm $registers name $names {
    dict set core_sinks $name $iterm
    puts $arrival_file [join [list $group $name [format %.3f [dict get $times $name]] [net_driver [$iterm getNet]]] \t]
  }
  tree_cells $tree_file $group [[$inst findITerm Y] getNet] $clock $corner
  lassign [spread $times] early late
  puts $output [join [list skew $step [string toupper $group] $corner [format %.1f [expr {$late - $early}]] \
    [format %.1f $early] [format %.1f $late] [dict size $times] [llength $gates]] \t]
  set ordered [lsort -real -stride 2 -index 1 $times]
  foreach {side name} [list earliest [lindex $ordered 0] latest [lindex $ordered end-1]] {
    foreach stage [tree_path [dict get $core_sinks $name] $clock $corner] {
      puts $output [join [list path $step [string toupper $group] $corner $side $name {*}$stage] \t]
    }
  }
  if {$clock eq "core_clk"} {
    set core_times [dict merge $core_times $times]
  }
}

# CORE DOMAIN
lassign [spread $core_times] early late
puts $output [join [list skew $step core_clk $corner [format %.1f [expr {$late - $early}]] \
  [format %.1f $early] [format %.1f $late] [dict size $core_times] -] \t]
set ordered [lsort -real -stride 2 -index 1 $core_times]
foreach {side name} [list earliest [lindex $ordered 0] latest [lindex $ordered end-1]] {
  foreach stage [tree_path [dict get $core_sinks $name] core_clk $corner] {
    puts $output [join [list path $step core_clk $corner $side $name {*}$stage] \t]
  }
}
close $output
close $arrival_file
close $tree_file
file rename -force $::env(SKEW_OUTPUT).tree.new $::env(SKEW_OUTPUT).tree
file rename -force $::env(SKEW_OUTPUT).new $::env(SKEW_OUTPUT)
file rename -force $::env(SKEW_OUTPUT).arrivals.new $::env(SKEW_OUTPUT).arrivals
puts "Skew at $step, $corner: [format %.1f [expr {$late - $early}]] ps across core_clk"
