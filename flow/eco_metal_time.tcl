# DESIGN AND SLACK
source [file join [file dirname [info script]] eco_time.tcl]

# PATHS OF THE EDIT
# The design's worst path can hide how much margin the edit's own paths keep, so the worst path
# through any touched net is given as well. Spare tie nets carry a constant and are left out, and
# so is a net that the edit removed, which the net check outside this session accounts for.
set file [open $::env(ECO_TOUCHED_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set worst [dict create max [list inf - -] min [list inf - -]]
set counted 0
foreach name $names {
  set name [string trim $name]
  if {$name eq "" || [string match spare_*_tie $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq ""} {
    continue
  }
  incr counted
  foreach delay {max min} {
    foreach path_end [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack < [lindex [dict get $worst $delay] 0]} {
        dict set worst $delay [list $slack $name [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}

# The make rule reads this line as it reads the slack line.
lassign [dict get $worst max] setup setup_net setup_end
lassign [dict get $worst min] hold hold_net hold_end
puts [format "ECO paths %s %s setup %.2f hold %.2f ps through %d touched nets, setup at %s through %s, hold at %s through %s" \
  $mode $corner $setup $hold $counted $setup_end $setup_net $hold_end $hold_net]
