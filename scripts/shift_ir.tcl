# The script runs twice. The power step, in the place-and-route tool, reads the layout with its
# parasitics and writes each instance's power. The grid step, in the open tool from the DEF,
# solves the grid with the sign-off IR check's resistances and sources, because the
# place-and-route tool's solver reads a different VSS drop from the same powers and sources.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set case_name [setting IR_CASE shift]
set step [setting IR_STEP power]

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

foreach input [expr {$step eq "power" ? {IR_DB IR_SDC} : {IR_DB IR_SOURCES IR_POWER}}] {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    give_up ${case_name}_inputs "$input is not a readable file"
  }
}
if {$step ni {power grid}} {
  give_up ${case_name}_inputs "IR_STEP must be power or grid, not $step"
}

# DESIGN
if {$step eq "power"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}
if {[file extension $::env(IR_DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Physical cells (taps, fill, decap) draw nothing and are left out of the worst drop.
proc physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

if {$step eq "power"} {
  # LOAD CASE
  # The defaults are the shift case: every register output toggles in half the tck cycles at
  # 200 MHz, each macro draws 0.1 mW, and all of it is taken at 1.25 times.
  set clock_name [setting IR_CLOCK tck]
  set frequency_mhz [setting IR_FREQUENCY_MHZ 200]
  set activity [setting IR_ACTIVITY 0.5]
  set load_factor [setting IR_LOAD_FACTOR 1.25]
  set macro_mw [dict create \
    fakeram7_64x256 [setting IR_BANK_MW 0.1] \
    fakeregfile_128x64 [setting IR_REGFILE_MW 0.1]]

  # TIMING VIEW
  # Cell power comes from the slow corner's Liberty. The macros' views are typical only, so
  # their power is the figure of the load case in place of Liberty's.
  read_sdc $::env(IR_SDC)
  set spef [setting IR_SPEF ""]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      give_up ${case_name}_inputs "IR_SPEF $spef is not readable"
    }
    read_spef $spef
  } else {
    puts "No SPEF given, so wires are estimated from placement"
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }

  # ACTIVITY
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    give_up ${case_name}_clock "the constraints define no clock $clock_name"
  }
  set_power_activity -input -activity $activity -clock $clock_name
  set_power_activity -pins [all_registers -output_pins] -activity $activity -duty 0.5 -clock $clock_name

  # INSTANCE POWER
  # Dynamic power follows the clock rate, so it is scaled from the constraints' clock to the
  # frequency of the load case.
  set frequency_scale [expr {$frequency_mhz * 1e6 * [$clock period]}]
  set power_file [open $::env(IR_POWER) w]
  set cell_watts 0.0
  set macro_watts 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
      if {![dict exists $macro_mw [$master getName]]} {
        give_up ${case_name}_macros "no power given for macro $name ([$master getName])"
      }
      set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
      set macro_watts [expr {$macro_watts + $watts}]
    } elseif {[physical $master]} {
      continue
    } else {
      lassign [sta::instance_power [get_cells $name] [sta::cmd_scene]] internal switching leakage
      set watts [expr {($internal + $switching) * $frequency_scale + $leakage}]
      if {![string is double -strict $watts] || $watts < 0 || $watts > 1e-3} {
        give_up ${case_name}_power "$name ([$master getName]) draws $watts W"
      }
      set cell_watts [expr {$cell_watts + $watts}]
    }
    puts $power_file "$name\t[expr {$watts * $load_factor}]"
  }
  close $power_file
  puts [format "Load %s: cells %.2f mW and macros %.2f mW at %g MHz (%s at %g MHz) and activity %g, taken %g times: %.2f mW" \
    $case_name [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] $frequency_mhz $clock_name \
    [expr {1e-6 / [$clock period]}] $activity $load_factor \
    [expr {($cell_watts + $macro_watts) * $load_factor * 1e3}]]
  exit 0
}

# GRID RESISTANCE
# Ohms a square or a cut as the sign-off IR check takes them. The kit has none for M8, M9 and
# V8, and the sign-off check gives them M7's figure and V7's setRC figure. The flow's
# parasitics file gives M8 and M9 the extraction rules' lower values, which the solver would
# otherwise take. The values go straight into the technology because set_layer_rc counts in
# Liberty's units, and no Liberty is read here.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer_name value} $ohms {
  [$tech findLayer $layer_name] setResistance $value
}

# INSTANCE POWER
set supply_volts [setting IR_SUPPLY_VOLTS 0.63]
set limit_pct [setting IR_LIMIT_PCT 3.0]
set power_file [open $::env(IR_POWER)]
set watts_of [dict create]
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name watts
  if {![string is double -strict $watts]} {
    give_up ${case_name}_power "unreadable line in $::env(IR_POWER): $line"
  }
  dict set watts_of $name $watts
}
close $power_file

set loads [dict create]
set total_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[physical [$inst getMaster]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  } elseif {[dict exists $watts_of $name]} {
    set watts [dict get $watts_of $name]
    set total_watts [expr {$total_watts + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    dict set loads $name 1
  } else {
    give_up ${case_name}_power "no power for $name in $::env(IR_POWER)"
  }
}
puts [format "Grid load %.2f mW on %d instances" [expr {$total_watts * 1e3}] [dict size $loads]]

# SOURCES
set toml [open $::env(IR_SOURCES)]
set sources [dict create]
set net_name ""
set line_number 0
while {[gets $toml line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
    continue
  }
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net_name]} {
    dict set sources $net_name {}
  } elseif {$net_name ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> layer x y]} {
    dict lappend sources $net_name [list $layer $x $y]
  } elseif {$net_name ne "" && $line eq "\]"} {
    set net_name ""
  } else {
    give_up ${case_name}_sources "line $line_number of $::env(IR_SOURCES) is not understood: $line"
  }
}
close $toml

proc strap_under {net layer_name x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return {}
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# ANALYSIS
# The solver holds a net at its block pins. The pins of the grid become plain wires, and one
# pin takes a square at each feed point, as wide as the strap under it and inside it, as the
# sign-off IR check places them.
set report_dir [setting IR_REPORT_DIR $::env(REPORTS_DIR)]
file mkdir $report_dir
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $sources $net_name] || ![llength [dict get $sources $net_name]]} {
    give_up ${case_name}_drop_$net_name "no net or no sources for $net_name in $::env(IR_SOURCES)"
  }
  set squares {}
  foreach point [dict get $sources $net_name] {
    lassign $point layer_name x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set strap [strap_under $net $layer_name $x $y]
    if {![llength $strap]} {
      give_up ${case_name}_drop_$net_name "source $point lies on no $layer_name wire of $net_name"
    }
    lassign $strap left low right high
    set width [expr {min($right - $left, $high - $low)}]
    set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set y [expr {min(max($y - $width / 2, $low), $high - $width)}]
    lappend squares [list [$tech findLayer $layer_name] $x $y [expr {$x + $width}] [expr {$y + $width}]]
  }

  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach square $squares {
    odb::dbBox_create $pin {*}$square
  }
  $pin setPlacementStatus FIRM

  set rail_volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set voltage_file $report_dir/${case_name}_ir_$net_name.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # WORST DROP
  if {![file readable $voltage_file]} {
    give_up ${case_name}_drop_$net_name "no voltage file from the analysis"
  }
  set csv [open $voltage_file]
  gets $csv header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    give_up ${case_name}_drop_$net_name "unexpected voltage file header: $header"
  }
  set worst -1.0
  set counted 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst_name terminal layer_name x_um y_um volts
    if {![dict exists $loads [string map {\\ {}} $inst_name]]} {
      continue
    }
    if {![string is double -strict $volts]} {
      give_up ${case_name}_drop_$net_name "unreadable voltage in $voltage_file: $line"
    }
    incr counted
    set drop [expr {abs($volts - $rail_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%s, %s)" [string map {\\ {}} $inst_name] $x_um $y_um]
    }
  }
  close $csv
  if {!$counted} {
    give_up ${case_name}_drop_$net_name "no cell pin of $net_name in $voltage_file"
  }
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  result [expr {$drop_pct <= $limit_pct}] ${case_name}_drop_$net_name \
    [format "%.2f%% (%.1f mV) at %s, %d sources, %d pins, limit %.1f%%" $drop_pct [expr {$worst * 1e3}] \
      $worst_at [llength $squares] $counted $limit_pct]
}

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
