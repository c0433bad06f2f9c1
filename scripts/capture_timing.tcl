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
# One corner per session, because with several loaded the timer mixes their clock latencies.
if {[llength $::env(CORNERS)] != 1} {
  error "capture timing takes one corner per session, not '$::env(CORNERS)'"
}
foreach name {CAPTURE_DB CAPTURE_SPEF CAPTURE_SDC} {
  if {![file exists $::env($name)]} {
    error "no $name $::env($name)"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(CAPTURE_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $corner $::env(CAPTURE_SPEF)
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each sequential cell and macro is put in the domain of the root that clocks it in the functional
# modes: a walk from each root's net down through buffers, inverters and clock gates. The walk
# from tck finds the TAP and the chain-head latches. A mux ends a walk.
proc clock_walk {net label} {
  upvar #0 domain domain
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [string map {\\ {}} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          dict set domain $name macro
        } elseif {[string match ICG* [$master getName]]} {
          if {$pin eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[$master isSequential]} {
          if {$pin eq "CLK"} {
            if {[string match DLL* [$master getName]]} {
              dict set domain $name $label.latch
            } else {
              dict set domain $name $label
            }
          }
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && ![string match u_delay_* $name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}

set domain {}
foreach {label mux} {g0 u_root_g0.u_mux g1 u_root_g1.u_mux g2 u_root_g2.u_mux hclk u_root_h.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no root mux $mux"
  }
  clock_walk [[$inst findITerm Y] getNet] $label
}
clock_walk [$block findNet tck] tck
foreach name [dict keys $domain] {
  if {[dict get $domain $name] eq "tck" && [string match u_tap.* $name]} {
    dict set domain $name tap
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {([$master isSequential] || [$master isBlock]) && ![dict exists $domain $name]} {
    lappend unplaced $name
  }
}
set counts {}
dict for {name label} $domain {
  dict incr counts $label
}
puts "INFO domains [lsort -stride 2 -index 0 $counts]"
result [expr {[llength $unplaced] == 0}] clock_domains \
  "[dict size $domain] cells on a root, [llength $unplaced] on none [lrange $unplaced 0 4]"

# Ports count as their own domain, and core groups as one functional domain for crossings.
proc domain_of {pin} {
  upvar #0 domain domain
  if {[get_ports -quiet $pin] ne ""} {
    return port
  }
  set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
  if {[dict exists $domain $name]} {
    return [dict get $domain $name]
  }
  return other
}
proc functional {label} {
  if {[regexp {^g[012]$} $label]} {
    return core
  }
  if {[string match *.latch $label]} {
    return lockup
  }
  return $label
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ROOTS ON TCK
# Every root must pass tck without its stagger delay. G2's root takes tck straight, so each other
# root's arrival is held against G2's, within the length of G1's delay line at this corner.
proc clock_arrival {name {side late}} {
  set pin [get_pins $name]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(tck \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [set $side]
}
set direct [clock_arrival u_root_g2.u_mux/Y]
set line_in [clock_arrival u_delay_g1.g_stage\[0\].u_cell/A]
set line_out [clock_arrival u_delay_g1.g_stage\[7\].u_cell/Y]
if {$direct eq "" || $line_in eq "" || $line_out eq ""} {
  result 0 roots_on_tck "no tck arrival at G2's root or at G1's delay line"
} else {
  set line [expr {$line_out - $line_in}]
  foreach {label mux} {g0 u_root_g0.u_mux g1 u_root_g1.u_mux hclk u_root_h.u_mux} {
    set at [clock_arrival $mux/Y]
    if {$at eq ""} {
      result 0 root_$label "no tck arrival at $mux/Y"
      continue
    }
    set lag [expr {$at - $direct}]
    result [expr {$lag < $line}] root_$label \
      [format "%.1f ps after G2's root (delay line %.1f ps at %s)" $lag $line $corner]
  }
}

# UNCLOCKED AND UNCONSTRAINED
# A register without tck, and an endpoint without a check, would leave capture bits untimed. An
# input that nothing reads, a pin tied to a constant and a pin that a path delay bounds carry no
# capture path, and are only listed.
sta::redirect_string_begin
check_setup -verbose -no_clock
set report [sta::redirect_string_end]
set unclocked {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set why "no clock reaches it"
  if {$pin ne ""} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
      set why "driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
    }
  }
  puts "INFO unclocked $name: $why"
  lappend unclocked $name
}
result [expr {[llength $unclocked] == 0}] unclocked_registers "[llength $unclocked] [lrange $unclocked 0 4]"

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
  puts "INFO unconstrained $name"
  lappend unconstrained $name
}
result [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] [lrange $unconstrained 0 4]"

# MASKED ENDPOINTS
# The committed capture mask lists the endpoints whose capture bits the test program masks. A miss
# there is reported as listed, and a listed endpoint that no longer misses at the mask's own corner
# fails, so that the mask is written again.
set listed {}
if {[info exists ::env(CAPTURE_MASK_LISTED)] && $::env(CAPTURE_MASK_LISTED) ne ""} {
  set file [open $::env(CAPTURE_MASK_LISTED)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {$line eq "" || [string match "#*" $line] || [lindex $fields 0] eq "endpoint"} {
      continue
    }
    if {[llength $fields] != 7} {
      error "capture mask line not understood: $line"
    }
    dict set listed [lindex $fields 0] [lindex $fields 2]
  }
  close $file
}

# SLACK
# Every failing endpoint is listed with its worst path, its start and end domains, the launch
# clock (or the time at an input pin), the data arrival and the capture clock.
set failing {setup {} hold {}}
foreach {check side launch_side capture_side} {setup max late early hold min early late} {
  set worst [worst_slack -$side]
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} {
      lappend ends $end
    }
  }
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set from [domain_of $start]
    set to [domain_of $stop]
    if {$from eq "port"} {
      set launch [format "input at %.1f ps" [get_property [lindex [get_property $end points] 0] arrival]]
    } else {
      set launch_pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock == 1"]
      set launch [format "launch clock %.1f ps" [clock_arrival [get_full_name [lindex $launch_pin 0]] $launch_side]]
    }
    set clock_pin [get_property $end endpoint_clock_pin]
    set capture [expr {$clock_pin eq "" ? "none" : [format %.1f [clock_arrival [get_full_name $clock_pin] $capture_side]]}]
    set why [format "%s from %s (%s) into the %s domain, %s, data at %.1f ps, capture clock %s ps" \
      $check $start $from $to $launch [get_property $end arrival] $capture]
    dict lappend failing $check [list $stop $slack $why]
    puts [format "INFO failing_%s %.2f ps %s: %s" $check $slack $stop $why]
  }
  set unlisted {}
  foreach entry [dict get $failing $check] {
    set stop [lindex $entry 0]
    if {[dict exists $listed $stop]} {
      puts [format "LISTED %s_%s %s %.2f ps, in the capture mask" $check $corner $stop [lindex $entry 1]]
    } else {
      lappend unlisted $stop
    }
  }
  result [expr {[llength $unlisted] == 0}] ${check}_$corner \
    [format "worst slack %.2f ps, %d failing endpoints, %d of them not in the capture mask %s" \
      $worst [llength $ends] [llength $unlisted] [lrange $unlisted 0 4]]
}

set still_failing [lmap entry [dict get $failing hold] {lindex $entry 0}]
lappend still_failing {*}[lmap entry [dict get $failing setup] {lindex $entry 0}]
set stale {}
dict for {stop mask_corner} $listed {
  if {$mask_corner eq $corner && $stop ni $still_failing} {
    lappend stale $stop
  }
}
if {[dict size $listed]} {
  result [expr {[llength $stale] == 0}] capture_mask_$corner \
    "[dict size $listed] endpoints listed, [llength $stale] of those written at this corner no longer miss [lrange $stale 0 4]"
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2

# CROSSINGS
# Paths between the hclk root and the core roots, and to and from the macros, the TAP and the
# lock-up latches, which no sign-off mode times for hold on one clock. Each pair of domains is
# judged by its worst path, which is named.
set members {}
dict for {name label} $domain {
  dict lappend members [functional $label] $name
}
set labels [lsort [dict keys $members]]
foreach from $labels {
  foreach to $labels {
    if {$from eq $to || ($from eq "core" && $to eq "core")} {
      continue
    }
    if {"hclk" ni [list $from $to] && "macro" ni [list $from $to] && "tap" ni [list $from $to] \
        && "lockup" ni [list $from $to]} {
      continue
    }
    set sources [get_cells [dict get $members $from]]
    set sinks [get_cells [dict get $members $to]]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from $sources -to $sinks -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e30]
      if {![llength $ends]} {
        continue
      }
      set worst [lindex $ends 0]
      set bad 0
      set masked 0
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
        if {[get_property $end slack] < 0} {
          if {[dict exists $listed [get_full_name [get_property $end endpoint]]]} {
            incr masked
          } else {
            incr bad
          }
        }
      }
      result [expr {$bad == 0}] crossing_${check}_${from}_to_$to \
        [format "%d endpoints, %d failing outside the capture mask, %d in it, worst %.2f ps %s -> %s" \
          [llength $ends] $bad $masked \
          [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
          [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# ARRIVALS BY DOMAIN
# Late clock arrivals in each domain, and the mean of early and late that the port budgets count from.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [domain_of [get_full_name $pin]] [get_full_name $pin]
}
foreach label [lsort [dict keys $clock_pins]] {
  set times [lmap name [dict get $clock_pins $label] {clock_arrival $name}]
  set times [lsearch -all -inline -not -exact $times ""]
  if {![llength $times]} {
    continue
  }
  puts [format "INFO arrival %s %d registers, late %.1f to %.1f ps, mean %.1f ps" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
puts [format "INFO arrival port budget reference %.1f ps, midway between early and late" [mean_clock_arrival tck]]

# FUNCTIONAL RESETS
# core_rst_n and hresetn are ORed with test_mode in the RTL, so no path may leave them in capture.
# They get an input delay here, after every other check, only to look for such a path.
set_input_delay 0 -clock tck [get_ports {core_rst_n hresetn}]
foreach port {core_rst_n hresetn} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 10 -slack_max 1e30]
  set ends [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  result [expr {[llength $ends] == 0}] reset_held_$port "[llength $ends] endpoints reached [lrange $ends 0 4]"
}

# CAPTURE MASK
# The endpoints that miss at this corner, for the test program to mask, with their chain and
# position from the chain-order description. A cell outside every chain has no capture bit.
if {[info exists ::env(CAPTURE_MASK)] && $::env(CAPTURE_MASK) ne ""} {
  set cells {}
  set file [open $::env(CAPTURE_CHAIN_ORDER)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[string match "#*" $line] || [llength $fields] < 7 || [lindex $fields 0] eq "chain"} {
      continue
    }
    dict set cells [lindex $fields 5] [lrange $fields 0 1]
  }
  close $file
  if {![dict size $cells]} {
    error "no chain positions in $::env(CAPTURE_CHAIN_ORDER)"
  }

  set file [open $::env(CAPTURE_MASK) w]
  puts $file "# Generated by scripts/capture_timing.tcl from [file tail $::env(CAPTURE_DB)],\
    [file tail $::env(CAPTURE_SPEF)] and [file tail $::env(CAPTURE_SDC)] at the $corner corner. Do not edit."
  puts $file "# The bit that the cell at chain and position captures is masked in every pattern; none: not scanned."
  puts $file "endpoint\tmode\tcorner\tslack_ps\tchain\tposition\treason"
  set bits 0
  foreach check {hold setup} {
    foreach entry [lsort -real -index 1 [dict get $failing $check]] {
      lassign $entry stop slack why
      set cell [file dirname $stop]
      lassign {none none} chain position
      if {[dict exists $cells $cell]} {
        lassign [dict get $cells $cell] chain position
        incr bits
      }
      puts $file [format "%s\tcapture\t%s\t%.2f\t%s\t%s\t%s" $stop $corner $slack $chain $position $why]
    }
  }
  close $file
  puts "INFO mask [llength [dict get $failing hold]] hold and [llength [dict get $failing setup]] setup endpoints,\
    $bits scan bits, in $::env(CAPTURE_MASK)"
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
