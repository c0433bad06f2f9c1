# ONE BUMP A RAIL
# Each rail keeps only its first feed point, so the whole block draws through one spot of M9.
set input [open $::env(CASE_INPUT)]
set output [open $::env(CASE_OUTPUT) w]
set kept 0
while {[gets $input line] >= 0} {
  if {[regexp {^sources\.\w+\s*=\s*\[$} [string trim $line]]} {
    set kept 0
  } elseif {[string match {\[*\],} [string trim $line]]} {
    if {$kept} {
      continue
    }
    set kept 1
  }
  puts $output $line
}
close $input
close $output
puts "Kept one feed point a rail in $::env(CASE_OUTPUT)"
