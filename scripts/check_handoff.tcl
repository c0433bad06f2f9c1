set step $::env(HANDOFF_CHECK_STEP)
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]

# DESIGN
# The flat block is read from the routed netlist and its SPEF, not from the database that the
# views were written from.
if {$step eq "flat"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
set out [open $::env(HANDOFF_CHECK_OUT) w]

# HANDED-OFF SDC IN A PLAIN TIMER
# Only the Liberty, the netlist and the SPEF are loaded. Every message between the markers comes
# from reading the file.
if {$step eq "sdc"} {
  puts "BEGIN read_sdc [file tail $::env(HANDOFF_SDC)]"
  set read [expr {[catch {read_sdc $::env(HANDOFF_SDC)} message] == 0}]
  if {!$read} {
    puts "Error: $message"
  }
  puts "END read_sdc"
  puts $out "read\t$read"
  puts $out "setup\t[worst_slack -max]"
  puts $out "hold\t[worst_slack -min]"
  close $out
  exit
}

# CONSTRAINTS
# The functional constraints without the board drivers, as the model was written, so that every
# clock edge reaches its port at 0. The model leaves clock uncertainty to the top, so it is
# taken out here too.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

proc slew {port rf} {
  return [get_property $port slew_max_$rf]
}

# Each line: pin, clock, timing type, table, the flat figure in ps and the table's two indices
# (clock slew, then data slew or load).
proc figure {args} {
  upvar #0 out out
  puts $out [join $args "\t"]
}

# PORT CHECKS
# Setup is how long before the capturing edge at the clock port the data must arrive at its port,
# and hold how long after it the data must stay, both from the required time of the port's worst
# path to that clock. The model keeps the derates in these figures. Setup into a latch is timed
# against its opening edge with time borrowing, which a port check does not express, so those
# paths are counted and left out.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set latch_inputs [lmap pin [all_registers -level_sensitive -data_pins] {get_full_name $pin}]
set checks 0
set latch_paths 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach clock [get_property $port clock_domains] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set clock_slew [slew [lindex [get_property $clock sources] 0] rise]
    foreach rf {rise fall} {
      foreach {capture type delay} {rise setup_rising max fall setup_falling max rise hold_rising min} {
        set path [find_timing_paths -${rf}_from $port -${capture}_to $clock -path_delay $delay]
        if {$path eq ""} {
          continue
        }
        if {$delay eq "max" && [get_full_name [get_property $path endpoint]] in $latch_inputs} {
          incr latch_paths
          continue
        }
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        switch $type {
          setup_rising { set value [expr {$period - $arrival - $slack}] }
          setup_falling { set value [expr {$period / 2 - $arrival - $slack}] }
          hold_rising { set value [expr {$arrival - $slack}] }
        }
        figure $name $clock_name $type ${rf}_constraint $value $clock_slew [slew $port $rf]
        incr checks
      }
    }
  }
}
puts "setup paths into latches left out: $latch_paths"

# CLOCK TO OUTPUT
# The arrival at each output port after the launching edge at the clock port, which the report of
# its worst path names (an inverted clock is primed there). An output whose worst path is a bound
# that ignores clock latency has no such edge and no figure. The model leaves the derates out of
# these delays, for the top to apply to its arcs, so they are taken out here.
unset_timing_derate
set delays 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable report {report_checks -to $port -path_delay max -format full}
  if {![regexp {(-?[\d.]+)\s+clock ([^\s']+)('?) \((rise|fall) edge\)} $report -> edge_time clock_name prime edge]} {
    continue
  }
  set type [expr {($edge eq "rise") == ($prime eq "") ? "rising_edge" : "falling_edge"}]
  set clock [get_clocks $clock_name]
  set clock_slew [slew [lindex [get_property $clock sources] 0] rise]
  set load [get_property [get_nets -of_objects $port] capacitance]
  foreach rf {rise fall} {
    foreach {delay side} {max late min early} {
      set arrival [get_property $port arrival_${delay}_$rf]
      figure $name $clock_name $type cell_${rf}_$side [expr {$arrival - $edge_time}] $clock_slew $load
      incr delays
    }
  }
}
close $out
puts "flat figures at $corner: $checks port checks, $delays clock-to-output delays"
if {$checks == 0 || $delays == 0} {
  error "no port check or no clock-to-output delay found in flat timing"
}
