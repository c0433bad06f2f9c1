# LIMITS
set hold_limit_pct 7.0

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

foreach path [concat $::env(HOLD_STAGE_DBS) [list $::env(FIGURES_DB)]] {
  if {![file readable $path]} {
    give_up hold_inputs "$path is not readable"
  }
}

# Hold repair names each cell it inserts hold<N>. The masters are listed to show what it used.
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# STAGES
# Each stage database is read in turn, earliest first, and a cell counts at the first stage
# that holds it.
set added_at [dict create]
set stages {}
foreach path $::env(HOLD_STAGE_DBS) {
  set stage [file rootname [file tail $path]]
  lappend stages $stage
  read_db $path
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold $inst] && ![dict exists $added_at [$inst getName]]} {
      dict set added_at [$inst getName] $stage
    }
  }
  ord::clear
}

# DESIGN
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  upvar #0 dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# SOURCES
# A hold cell is classed by the pins that its chain of hold cells ends on: a macro input, a
# scan input (SI or a lock-up latch), a functional D pin, or anything else. Where one chain
# ends on several kinds, the first kind in that order wins.
set kinds {macro scan functional other}
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^scan_(head|lockup)_latch_} [$inst getName]] || $pin eq "SI"} {
    return scan
  }
  if {[$master isSequential] && $pin eq "D"} {
    return functional
  }
  return other
}
proc hold_kind {inst} {
  set ::endpoints {}
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set next {}
    foreach hold $pending {
      foreach output [$hold getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend found [sink_kind $iterm]
            lappend ::endpoints [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }
    set pending $next
  }
  foreach kind $::kinds {
    if {$kind in $found} {
      return [list $kind [llength [lsort -unique $found]]]
    }
  }
  return {other 1}
}

set cell_area 0.0
set cell_count 0
set hold_area [dict create]
set hold_count [dict create]
set stage_area [dict create]
set masters [dict create]
set mixed 0
set hold_cells [dict create]
foreach kind $kinds {
  dict set hold_area $kind 0.0
  dict set hold_count $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr cell_count
  if {![is_hold $inst]} {
    continue
  }
  lassign [hold_kind $inst] kind kinds_reached
  dict set hold_cells [$inst getName] [list [area $master] $::endpoints]
  if {$kinds_reached > 1} {
    incr mixed
  }
  dict set hold_area $kind [expr {[dict get $hold_area $kind] + [area $master]}]
  dict incr hold_count $kind
  dict incr masters [$master getName]
  set stage [expr {[dict exists $added_at [$inst getName]] ? [dict get $added_at [$inst getName]] : [file rootname [file tail $::env(FIGURES_DB)]]}]
  dict set stage_area $stage [expr {([dict exists $stage_area $stage] ? [dict get $stage_area $stage] : 0.0) + [area $master]}]
}
if {$cell_area <= 0} {
  give_up hold_inputs "no standard cells in $::env(FIGURES_DB)"
}
set total_area [tcl::mathop::+ {*}[dict values $hold_area]]
set total_count [tcl::mathop::+ {*}[dict values $hold_count]]
proc share {value} {
  return [expr {100.0 * $value / $::cell_area}]
}

# REPORT
puts [format "Standard-cell area %.1f um2 in %d cells: every cell in rows with a signal pin, so taps, fill and decap are out, and macros too" \
  $cell_area $cell_count]
puts "Hold cells by master: [join [lmap {name count} $masters {format "%s %d" $name $count}] {, }]"
puts "Hold cells by stage added:"
foreach stage [concat $stages [list [file rootname [file tail $::env(FIGURES_DB)]]]] {
  set stage_total [expr {[dict exists $stage_area $stage] ? [dict get $stage_area $stage] : 0.0}]
  puts [format "  %-10s %9.1f um2 %6.2f%%" $stage $stage_total [share $stage_total]]
}
puts "Hold cells by source ($mixed chains reach more than one kind of pin):"
foreach kind $kinds {
  puts [format "  %-10s %6d cells %9.1f um2 %6.2f%%" $kind [dict get $hold_count $kind] [dict get $hold_area $kind] \
    [share [dict get $hold_area $kind]]]
}
puts [format "  %-10s %6d cells %9.1f um2 %6.2f%%" total $total_count $total_area [share $total_area]]

# MODES
# Only the functional constraints drive the flow's repair, so every hold cell was put in by the
# func repair. A mode needs a hold cell when its constraints give one of the pins that the cell
# pads a hold check. Each mode is timed in a fresh session of its own.
set repair_sdc [file tail $::env(CTS_SDC_FILE)]
puts "Mode   repaired by            cells needed   area um2   share"
foreach {mode sdc} $::env(HOLD_MODE_SDCS) {
  if {![file readable $sdc]} {
    give_up hold_area_$mode "constraints $sdc are not readable"
  }
  ord::clear
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FIGURES_DB)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set mode_area 0.0
  set mode_count 0
  dict for {name cell} $hold_cells {
    lassign $cell cell_area_um2 pins
    foreach pin_name $pins {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set mode_area [expr {$mode_area + $cell_area_um2}]
        incr mode_count
        break
      }
    }
  }
  set produced [expr {[file tail $sdc] eq $repair_sdc ? "$total_count cells ($repair_sdc)" : "none"}]
  puts [format "%-6s %-22s %12d %10.1f %6.2f%%" $mode $produced $mode_count $mode_area [share $mode_area]]
  result [expr {[share $mode_area] < $hold_limit_pct}] hold_area_$mode \
    [format "%.2f%% of standard-cell area in the %d hold cells that %s checks (limit under %.0f%%)" \
      [share $mode_area] $mode_count $mode $hold_limit_pct]
}
result [expr {[share $total_area] < $hold_limit_pct}] hold_area_total \
  [format "%.2f%% of standard-cell area in %d hold cells (macro %.2f%%, scan %.2f%%, functional %.2f%%, other %.2f%%; limit under %.0f%%)" \
    [share $total_area] $total_count {*}[lmap kind $kinds {share [dict get $hold_area $kind]}] $hold_limit_pct]

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
