# LIMITS
set slvt_limit_pct 35.0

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
proc give_up {name detail} {
  result 0 $name $detail
  puts "$::passes passed, $::failures failed"
  exit 1
}

foreach path [list $::env(FIGURES_FLOORPLAN_DB) $::env(FIGURES_DB)] {
  if {![file readable $path]} {
    give_up cell_inputs "$path is not readable"
  }
}

proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# UTILIZATION
# Logic cells, taps and macros over the core area, as the sign-off placement figure counts
# them. Fill and decap are left out.
proc utilization {path} {
  read_db $path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical $master] || [$master getType] eq "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  ord::clear
  if {$core_area <= 0} {
    give_up utilization "no core area in $path"
  }
  return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

# The starting utilization that sized the core is judged by the floorplan check, on the cells as
# synthesized. Here the floorplan database already holds the scan flops and taps, so its figure
# is higher and only reported.
lassign [utilization $::env(FIGURES_FLOORPLAN_DB)] percent cell_area macro_area core_area
puts [format "Utilization at the floorplan %.1f%% with scan flops and taps (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 in %s; reported only)" \
  $percent $cell_area $macro_area $core_area [file tail $::env(FIGURES_FLOORPLAN_DB)]]
lassign [utilization $::env(FIGURES_DB)] percent cell_area macro_area core_area
puts [format "Utilization at the end %.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 in %s; reported only)" \
  $percent $cell_area $macro_area $core_area [file tail $::env(FIGURES_DB)]]

# SLVT SHARE
# Judged on logic cells, which have a signal pin. Taps, fill and decap are counted in a second
# figure that is only reported.
read_db $::env(FIGURES_DB)
set logic 0
set logic_slvt 0
set all 0
set all_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set slvt [string match *_SL [$master getName]]
  incr all
  incr all_slvt $slvt
  if {![physical $master]} {
    incr logic
    incr logic_slvt $slvt
  }
}
if {!$logic} {
  give_up slvt_share "no logic cells in $::env(FIGURES_DB)"
}
puts [format "SLVT with taps, fill and decap: %d of %d cells, %.1f%% (not judged)" $all_slvt $all [expr {100.0 * $all_slvt / $all}]]
set percent [expr {100.0 * $logic_slvt / $logic}]
result [expr {$percent <= $slvt_limit_pct}] slvt_share \
  [format "%.1f%% of logic cells (%d of %d, masters *_SL; limit %.0f%%)" $percent $logic_slvt $logic $slvt_limit_pct]

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
