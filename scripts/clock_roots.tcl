# ROOT SINKS
# Walks a root net down through buffers and clock gates. Register clock pins are sinks, macro
# clock pins are kept apart, and other cells (the next root's mux) end the walk.
proc root_sinks {net} {
  set registers {}
  set macros {}
  set gates {}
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
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend macros $iterm
        } elseif {[string match ICG* [$master getName]]} {
          if {$pin eq "CLK"} {
            lappend gates [$inst getName]
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[$master isSequential]} {
          if {$pin eq "CLK"} {
            lappend registers $iterm
          }
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list $registers $macros $gates]
}

# Timing names carry no escapes of the flattened hierarchy.
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ARRIVALS
# Late arrival of the clock's rising edge at each pin, in ps, for one corner.
proc arrivals {pins clock corner} {
  set times {}
  set head "($clock ^) r "
  foreach name $pins {
    set pin [get_pins $name]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set times $name $late
    }
  }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
