# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not $corner"
}

# CONNECTIONS
# Cells whose master changed or that are new, and nets whose pins changed, are compared before and
# after the edits. They are the only ones that the route step may move or route again.
proc connections {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [connections $block] cells_before nets_before

# EDIT
# An edit is routed and extracted before it is timed, so it runs in a session of its own.
if {$::env(ECO_STEP) eq "edit"} {
  puts "ECO edit [file tail $::env(ECO_EDIT_TCL)]"
  source $::env(ECO_EDIT_TCL)
} else {
  read_spef -corner $corner $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set mode [file rootname [file tail $::env(ECO_SDC)]]
  set hold_margin [expr {1000.0 * $::env(ECO_HOLD_MARGIN)}]
  set setup_margin [expr {1000.0 * $::env(ECO_SETUP_MARGIN)}]
  set setup_guard [expr {1000.0 * $::env(ECO_SETUP_GUARD)}]

  # Endpoints of this mode and corner, and the setup slack at the slow corner in every mode.
  set failing_hold {}
  set slow_setup {}
  foreach endpoint_file $::env(ECO_ENDPOINT_FILES) {
    set file [open $endpoint_file]
    set this [expr {[file rootname [file tail $endpoint_file]] eq "${mode}_$corner"}]
    set slow [string match *_$::env(ECO_SLOW_CORNER).tsv $endpoint_file]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign [split $line "\t"] kind pin slack
      if {$this && $kind eq "hold"} {
        lappend failing_hold [list $pin $slack]
      }
      if {$slow && $kind in {setup setup_near}} {
        if {![dict exists $slow_setup $pin] || $slack < [dict get $slow_setup $pin]} {
          dict set slow_setup $pin $slack
        }
      }
    }
    close $file
  }

  # HOLD
  # Delay cells go in front of each failing endpoint alone, a round at a time until the endpoint
  # meets the margin at this corner. Every endpoint of a round gets its cell before the timing is
  # updated, because an update after each cell took half a second. A new net has no extracted wire
  # yet, which is close for a cell that stands beside its load. An endpoint whose setup at the slow
  # corner is within the guard in any mode gets none, because the cell would move the miss to setup.
  # The cells are named as the flow's hold repair names its own, so the hold-cell figures count them.
  set hold_cell [get_lib_cells */$::env(ECO_HOLD_CELL)]
  if {$hold_cell eq ""} {
    error "no hold cell $::env(ECO_HOLD_CELL)"
  }
  proc hold_slack {pin} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path_end eq ""} {
      return 1e9
    }
    return [get_property $path_end slack]
  }
  set dbu [$block getDbUnitsPerMicron]
  set hold_left {}
  # An endpoint that an earlier mode's cells already mended is passed over.
  set pending {}
  set already_met 0
  foreach record [lsort -real -index 1 $failing_hold] {
    set name [lindex $record 0]
    if {[get_pins -quiet $name] eq ""} {
      lappend hold_left "$name (a port)"
    } elseif {[hold_slack [get_pins $name]] >= $hold_margin} {
      incr already_met
    } elseif {[dict exists $slow_setup $name] && [dict get $slow_setup $name] < $setup_guard} {
      lappend hold_left "$name (setup [dict get $slow_setup $name] ps at $::env(ECO_SLOW_CORNER))"
    } else {
      lassign [[[$block findITerm $name] getInst] getLocation] x y
      dict set pending $name [list [lindex $record 1] 0 [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    }
  }
  set hold_added 0
  set hold_repaired {}
  for {set round 1} {$round <= $::env(ECO_HOLD_CELLS_MAX) && [dict size $pending]} {incr round} {
    dict for {name record} $pending {
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] -location [lindex $record 2] \
        -buffer_name hold -net_name hold_net
      dict set pending $name [lreplace $record 1 1 [expr {[lindex $record 1] + 1}]]
      incr hold_added
    }
    dict for {name record} $pending {
      lassign $record before count
      set after [hold_slack [get_pins $name]]
      if {$after >= $hold_margin} {
        puts [format "ECO hold %s %s %s %.2f to %.2f ps with %d cells" $mode $corner $name $before $after $count]
        lappend hold_repaired $name
        dict unset pending $name
      }
    }
  }
  dict for {name record} $pending {
    lassign $record before count
    lappend hold_left [format "%s (%.2f ps after %d cells)" $name [hold_slack [get_pins $name]] $count]
  }
  puts "ECO hold $mode $corner: [llength $failing_hold] endpoints, $already_met met already,\
    [llength $hold_repaired] repaired with $hold_added cells, [llength $hold_left] left"
  foreach item $hold_left {
    puts "ECO hold left $mode $corner $item"
  }

  # SETUP
  # Setup is repaired at the slow corner only, with every cell and net off the failing paths held,
  # and without moving cells or touching the clock tree.
  if {$corner eq $::env(ECO_SLOW_CORNER)} {
    set failing_setup [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                         -endpoint_path_count 1]
    if {[llength $failing_setup]} {
      set keep {}
      foreach path_end $failing_setup {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} {
            continue
          }
          dict set keep [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
      set held_cells {}
      foreach inst [$block getInsts] {
        if {![dict exists $keep [$inst getName]]} {
          lappend held_cells [$inst getName]
        }
      }
      set held_nets {}
      foreach net [$block getNets] {
        set touches 0
        foreach iterm [$net getITerms] {
          if {[dict exists $keep [[$iterm getInst] getName]]} {
            set touches 1
            break
          }
        }
        if {!$touches || [$net getSigType] eq "CLOCK"} {
          lappend held_nets [$net getName]
        }
      }
      set_dont_touch [get_cells $held_cells]
      set_dont_touch [get_nets $held_nets]
      unset_dont_use $hold_cell
      repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning -skip_buffer_removal -skip_remap -verbose
      unset_dont_touch [get_cells $held_cells]
      unset_dont_touch [get_nets $held_nets]
    }
    puts [format "ECO setup %s %s: %d endpoints, worst slack now %.2f ps" $mode $corner \
      [llength $failing_setup] [worst_slack -max]]
  }
}

# CHANGES
lassign [connections $block] cells_after nets_after
set file [open $::env(ECO_CHANGES) a]
set added 0
set resized 0
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $file "added\t$name\t$master"
    incr added
  } elseif {[dict get $cells_before $name] ne $master} {
    puts $file "resized\t$name\t[dict get $cells_before $name]\t$master"
    incr resized
  }
}
set removed 0
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $file "removed\t$name\t$master"
    incr removed
  }
}
set nets 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    puts $file "net\t$name"
    incr nets
  }
}
close $file
puts "ECO changes $::env(ECO_STEP): $added cells added, $resized resized, $removed removed, $nets nets with new pins"

write_db $::env(ECO_OUTPUT_DB)
