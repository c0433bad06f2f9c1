read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# MOVED SCAN INPUT
# One flop of lane 1 takes its SI from a solver flop, so the solver flop's chain forks and the
# lane flop's old neighbour feeds no scan input.
set moved NULL
set source NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$moved eq "NULL" && [string match {g_lane\[1\].*} $name]} {
    set moved $inst
  }
  if {$source eq "NULL" && [string match u_solver.* $name]} {
    set source $inst
  }
}
if {$moved eq "NULL" || $source eq "NULL"} {
  error "no lane 1 or solver scan flop found"
}
set scan_input [$moved findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "Case: SI of [$moved getName] moved to QN of [$source getName]"

write_def $::env(CASE_OUTPUT)
